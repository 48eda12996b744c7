set flow_dir [file dirname [info script]]
set input_db $::env(RUN_DIR)/place/demura.odb
source $flow_dir/setup.tcl
source $flow_dir/report_timing.tcl
source $flow_dir/repair.tcl
free_scan_ports
set block [ord::get_db_block]

set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# clock trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_TOOL_ARGS)
set_propagated_clock [all_clocks]

source $flow_dir/clock_tree.tcl
if {$::env(CLOCK_MACRO_REATTACH)} {
  puts "clock loads moved off nets across macros [reattach_across_macros]"
}

# clk_map follows clk_pix
puts "clock match cells [match_clock_latency clk_map clk_pix $::env(CLOCK_MATCH_CELL) $::env(CLOCK_MATCH_LIMIT)]"
detailed_placement
puts "clock match cells kept [mark_clock_cells]"
report_clock_skew > $::env(STAGE_DIR)/clock_skew_tree.rpt

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# reset synchronizer clocked ahead of the leaves that its clock gate enables are timed against
if {$::env(EARLY_CLOCK_ADVANCE) > 0} {
  puts "registers clocked early [advance_register_clocks $::env(EARLY_CLOCK_REGISTERS) $::env(EARLY_CLOCK_ADVANCE) $::env(EARLY_CLOCK_BUFFER)]"
  detailed_placement
}

# reset branches to the clock gate enables
estimate_parasitics -placement
puts "clock gate enable taps [tap_gate_enables sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__inv_8]"
puts "clock gate enable repeaters [buffer_enable_lines $::env(ENABLE_LINE_BUFFER) $::env(ENABLE_LINE_SPACING)]"

# repair at both corners
estimate_parasitics -placement
buffer_ports -inputs -outputs
puts "macro outputs buffered [buffer_macro_outputs $::env(MACRO_OUTPUT_DISTANCE)]"
repair_design {*}$::env(REPAIR_TOOL_ARGS)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts "delay cells for hold in mode shift [pad_shift_hold $::env(HOLD_SLACK_MARGIN) -placement]"
repair_design {*}$::env(REPAIR_TOOL_ARGS)
detailed_placement
check_placement

estimate_parasitics -placement
write_timing_report $::env(STAGE_DIR)/timing.rpt
report_clock_skew > $::env(STAGE_DIR)/clock_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 2 > $::env(STAGE_DIR)/worst_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 2 > $::env(STAGE_DIR)/worst_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/drv.rpt
read_mode shift
write_timing_report $::env(STAGE_DIR)/timing_shift.rpt
read_mode func

write_db $::env(STAGE_DIR)/demura.odb
write_def $::env(STAGE_DIR)/demura.def
