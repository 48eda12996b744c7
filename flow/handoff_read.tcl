set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

set_thread_count $::env(HANDOFF_THREADS)

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(MACRO_VIEWS)/*.lef]] {
  read_lef $lef
}
read_def $::env(FINAL_DIR)/demura.def

# one corner a session
# The SRAMs have a typical view only, and it stands in at every corner.
proc read_corner_liberty {corner} {
  read_liberty $::cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach lib [lsort [glob $::env(MACRO_VIEWS)/*.lib]] {
    read_liberty $lib
  }
}
