set flow_dir [file dirname [info script]]
set input_db $::env(FINAL_DIR)/demura.odb
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/report_timing.tcl

read_spef $::env(FINAL_DIR)/demura.spef
write_timing_report $::env(REPORT)
report_checks -path_delay min -corner fast -group_path_count 3 >> $::env(REPORT)
