set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]

set threads 8
if {[info exists env(SYNTH_THREADS)]} {
  set threads $env(SYNTH_THREADS)
}
set_thread_count $threads

# libraries
set cell_lib $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
read_liberty $cell_lib
read_liberty $sram_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $sram_dir/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
read_lef -tech $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# platform dont-use list
set platform [open $env(FLOW_HOME)/platforms/sky130hd/config.mk]
set dont_use {}
set in_list 0
foreach line [split [read $platform] "\n"] {
  if {[regexp {^\s*export\s+DONT_USE_CELLS} $line]} {
    set in_list 1
  }
  if {$in_list} {
    set dont_use [concat $dont_use [regexp -all -inline {sky130_fd_sc_hd__\w+} $line]]
    if {![regexp {\\\s*$} $line]} {
      set in_list 0
    }
  }
}
close $platform
set_dont_use $dont_use

# register names must match the RTL for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
link_design $top

# clock gates stay as instantiated, enabled or not
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages -removed $out_dir/removed.tsv

# reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks > $out_dir/worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/checks.txt

set summary [open $out_dir/summary.txt w]
set results [open $out_dir/results.txt]
foreach line [split [read $results] "\n"] {
  if {[regexp {^(cells|registers|area) } $line]} {
    puts $summary $line
  }
}
close $results

# the estimate counts the buffers that layout adds, the per-clock figures below don't
set estimate [open $out_dir/estimate.txt]
if {[regexp {Path from (\S+) to (\S+): [^\n]*slack (-?[0-9.]+)} [read $estimate] -> from to slack]} {
  puts $summary "estimate_slack $slack $from $to"
}
close $estimate

foreach clock [all_clocks] {
  set name [get_name $clock]
  set slack 1e30
  foreach pin [concat [all_registers -clock $name -data_pins] [all_registers -clock $name -async_pins]] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  puts $summary [format "unbuffered_slack %s %.3f" $name $slack]
}
close $summary

write_netlist $out_dir/$top.v
