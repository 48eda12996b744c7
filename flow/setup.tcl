set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_view_dir $::env(MACRO_VIEWS)
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}

set_thread_count $::env(PNR_THREADS)

# procedures for steps where the layout tool has a command of its own (tools/)
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# physical views
if {$input_db eq ""} {
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  foreach master $sram_masters {
    read_lef $macro_view_dir/$master.lef
  }
} else {
  read_db $input_db
}

# timing views
# The SRAMs have a typical view only, so the same copy serves both corners and the SDC derates it.
define_corners slow fast
read_liberty -corner slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach master $sram_masters {
  read_liberty -corner slow $macro_view_dir/$master.lib
  read_liberty -corner fast $macro_view_dir/$master.lib
}

if {$input_db eq ""} {
  read_verilog $::env(NETLIST)
  link_design demura
}

# Stages after the tree set ::clock_tree_built before this file, so that the port budgets follow the tree.
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl

# and2_0 leaves its nitride poly cut too close to the next cell on its right, which the kit's DRC deck
# flags as npc.2 (all 30 faults of the first whole sign-off run sat at an and2_0 made by repair)
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}

# the floorplan sets the layers once its tracks exist
if {$input_db ne ""} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
