set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set corner $::env(CORNER)

set report [open $::env(REPORT) w]

proc report_line {text} {
  global report
  puts $text
  puts $report $text
}

proc finish {status} {
  global report
  close $report
  exit $status
}

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}

# one corner a session
# The SRAMs have a typical view only, which serves both corners.
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_TT_1p8V_25C.lib
}

read_def $::env(DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The derates are taken off, so that the figures are the tree's own delays.
unset_timing_derate

if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  set unannotated [expr {[regexp {Found (\d+) unannotated drivers} $annotation -> count] ? $count : 0}]
  set parasitics "SPEF $::env(SPEF), $unannotated drivers without parasitics"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

array set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macros([string map {\\ ""} [$inst getName]]) 1
  }
}

# clock pin arrivals
# Rise arrivals are used for every sink, so the lockup latch (open on the low phase) counts at the
# edge that closes it.
set unclocked {}
array set arrivals {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set kind [expr {[info exists macros([get_full_name [get_cells -of_objects $pin]])] ? "macro" : "register"}]
  foreach clock $clocks {
    lappend arrivals([get_name $clock],$kind) [list $arrival [get_full_name $pin]]
  }
}

report_line "corner $corner, parasitics $parasitics"
report_line [format "%-8s %-9s %6s %10s %10s %10s %9s" clock sinks count min_ns mean_ns max_ns skew_ns]
set failures {}
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach clock [lsort $clock_names] {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {$period * $::env(CLOCK_SKEW_PCT) / 100.0}]
  set all {}
  foreach kind {register macro} {
    if {![info exists arrivals($clock,$kind)]} {
      continue
    }
    lappend all {*}$arrivals($clock,$kind)
  }
  if {[llength $all] == 0} {
    lappend failures "clock $clock reaches no register"
    continue
  }
  foreach kind {register macro all} {
    if {$kind eq "all"} {
      set items $all
    } elseif {[info exists arrivals($clock,$kind)]} {
      set items $arrivals($clock,$kind)
    } else {
      continue
    }
    set sorted [lsort -real -index 0 $items]
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    set sum 0.0
    foreach item $items {
      set sum [expr {$sum + [lindex $item 0]}]
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    report_line [format "%-8s %-9s %6d %10.3f %10.3f %10.3f %9.3f" $clock $kind [llength $items] [lindex $earliest 0] \
      [expr {$sum / [llength $items]}] [lindex $latest 0] $skew]
  }
  report_line "  earliest [lindex $earliest 1]"
  report_line "  latest   [lindex $latest 1]"
  if {$skew > $limit} {
    lappend failures [format "clock %s skew %.3f ns over %.3f ns (%s %% of %.1f ns)" $clock $skew $limit \
      $::env(CLOCK_SKEW_PCT) $period]
  }
}

foreach pin [lrange $unclocked 0 9] {
  report_line "no clock at $pin"
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] register clock pins have no clock"
}
if {[llength $failures]} {
  foreach failure $failures {
    report_line "FAIL $failure"
  }
  finish 1
}
report_line "clock skew within $::env(CLOCK_SKEW_PCT) % of each period at $corner"
finish 0
