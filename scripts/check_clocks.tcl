set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set corner $::env(CORNER)
set modes [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]

set report [open $::env(REPORT) w]
set failures {}

proc report_line {text} {
  global report
  puts $text
  puts $report $text
}

proc finish {} {
  global report failures corner
  foreach failure $failures {
    report_line "FAIL $failure"
  }
  if {[llength $failures] == 0} {
    report_line "clock targets met at $corner"
  }
  close $report
  exit [expr {[llength $failures] > 0}]
}

proc add_failure {text} {
  global failures
  lappend failures $text
}

proc is_number {text} {
  expr {[string is double -strict $text]}
}

# limits of this corner
set insertion_max [dict create]
foreach {limit_corner clock limit} $::env(CLOCK_INSERTION_MAX) {
  if {$limit_corner eq $corner} {
    dict set insertion_max $clock $limit
  }
}
set shift_match_max $::env(CLOCK_SHIFT_MATCH_MAX)
foreach value [list $shift_match_max $::env(CLOCK_SKEW_PCT)] {
  if {![is_number $value]} {
    add_failure "limit '$value' is not a number"
    finish
  }
}

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}

# one corner a session
# The SRAMs have a typical view only, which serves every corner.
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_TT_1p8V_25C.lib
}

read_def $::env(DEF)

# parasitics
# Every message of the SPEF reader fails the check, because a net it cannot place is timed without wire.
# A driver without parasitics is only accepted where the layout gives it nothing to annotate: an output
# pin on no net, or a net with no wire of its own.
if {$::env(SPEF) ne ""} {
  report_line "corner $corner, parasitics SPEF $::env(SPEF)"
  sta::redirect_string_begin
  read_spef $::env(SPEF)
  set messages [sta::redirect_string_end]
  set messages [lsearch -all -inline -regexp [split $messages \n] {^\[(WARNING|ERROR)}]
  if {[llength $messages]} {
    add_failure "messages while reading the SPEF: [llength $messages]"
    foreach message [lrange $messages 0 4] {
      report_line "  $message"
    }
  }

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]

  set no_net 0
  set no_load 0
  set no_wire {}
  set missing {}
  set partial {}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
      set section [expr {$partially eq "" ? "none" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
      continue
    }
    if {$section eq "partial"} {
      lappend partial $name
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend missing $name
      continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      incr no_net
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getWire] ne "NULL"} {
      lappend missing $name
    } elseif {[$db_net getITermCount] + [$db_net getBTermCount] > 1} {
      lappend no_wire $name
    } else {
      incr no_load
    }
  }

  report_line [format "drivers without parasitics: %d on no net, %d on a net with no load and no wire,\
    %d on an unrouted net with loads, %d on a routed net, %d partly annotated" $no_net $no_load \
    [llength $no_wire] [llength $missing] [llength $partial]]
  foreach pin [lrange $no_wire 0 4] {
    report_line "  no wire at $pin"
  }
  if {[llength $missing]} {
    add_failure "routed nets without parasitics: [llength $missing]"
    foreach pin [lrange $missing 0 4] {
      report_line "  no parasitics at $pin"
    }
  }
  if {[llength $partial]} {
    add_failure "drivers partly annotated: [llength $partial]"
    foreach pin [lrange $partial 0 4] {
      report_line "  partly annotated at $pin"
    }
  }
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  report_line "corner $corner, parasitics estimated from placement"
}

array set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macros([string map {\\ ""} [$inst getName]]) 1
  }
}

report_line [format "%-6s %-8s %-9s %6s %8s %8s %8s %8s" mode clock sinks count min_ns mean_ns max_ns skew_ns]
set skew_limits [dict create]
set mean_insertion [dict create]
foreach {mode sdc} $modes {
  # The shift constraints are read over the functional ones. Deleting the clocks first takes their
  # delays and exceptions along, and shift sets every case value and port setting that func sets.
  if {$mode ne "func"} {
    delete_clock [all_clocks]
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # The derates are taken off, so that the figures are the tree's own delays.
  unset_timing_derate

  # clock pin arrivals
  # Rise arrivals are used for every sink, so the lockup latch (open on the low phase) counts at the
  # edge that closes it.
  array unset arrivals
  set unclocked {}
  set early_found [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    set kind [expr {[info exists macros($cell_name)] ? "macro" : "register"}]
    foreach pattern $::env(CLOCK_EARLY_SINKS) {
      if {[string match $pattern $cell_name]} {
        set kind early
        dict incr early_found $pattern
      }
    }
    foreach clock $clocks {
      lappend arrivals([get_name $clock],$kind) [list $early $late [get_full_name $pin]]
    }
  }

  set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
  foreach clock $clock_names {
    if {$mode eq "func"} {
      dict set skew_limits $clock [expr {[get_property [get_clocks $clock] period] * $::env(CLOCK_SKEW_PCT) / 100.0}]
    }
    set all {}
    foreach kind {register macro} {
      if {[info exists arrivals($clock,$kind)]} {
        lappend all {*}$arrivals($clock,$kind)
      }
    }
    if {[llength $all] == 0} {
      add_failure "$mode: clock $clock reaches no register"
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
      set earliest [lindex [lsort -real -index 0 $items] 0]
      set latest [lindex [lsort -real -index 1 $items] end]
      set sum 0.0
      foreach item $items {
        set sum [expr {$sum + ([lindex $item 0] + [lindex $item 1]) / 2.0}]
      }
      set mean [expr {$sum / [llength $items]}]
      set skew [expr {[lindex $latest 1] - [lindex $earliest 0]}]
      report_line [format "%-6s %-8s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $mode $clock $kind [llength $items] \
        [lindex $earliest 0] $mean [lindex $latest 1] $skew]
    }
    report_line "  earliest [lindex $earliest 2]"
    report_line "  latest   [lindex $latest 2]"
    # registers clocked ahead of the tree by design stand apart from the skew and insertion figures
    if {[info exists arrivals($clock,early)]} {
      foreach item $arrivals($clock,early) {
        report_line [format "  early by design: %s at %.3f to %.3f ns, %.3f ns before the earliest sink" \
          [lindex $item 2] [lindex $item 0] [lindex $item 1] [expr {[lindex $earliest 0] - [lindex $item 0]}]]
      }
    }
    dict set mean_insertion $mode $clock $mean

    # targets
    if {![dict exists $skew_limits $clock]} {
      add_failure "$mode: clock $clock has no functional period for its skew bound"
    } elseif {$skew > [dict get $skew_limits $clock]} {
      add_failure [format "%s: clock %s skew %.3f ns over %.3f ns (%s %% of its functional period)" $mode $clock \
        $skew [dict get $skew_limits $clock] $::env(CLOCK_SKEW_PCT)]
    }
    if {![dict exists $insertion_max $clock] || ![is_number [dict get $insertion_max $clock]]} {
      add_failure "$mode: clock $clock has no insertion delay limit at $corner"
    } elseif {[lindex $latest 1] > [dict get $insertion_max $clock]} {
      add_failure [format "%s: clock %s insertion delay %.3f ns over %.3f ns (%s)" $mode $clock \
        [lindex $latest 1] [dict get $insertion_max $clock] [lindex $latest 2]]
    }
  }

  foreach pattern $::env(CLOCK_EARLY_SINKS) {
    if {![dict exists $early_found $pattern]} {
      add_failure "$mode: no register clock pin matches the early sink '$pattern'"
    }
  }
  foreach pin [lrange $unclocked 0 4] {
    report_line "  no clock at $pin ($mode)"
  }
  if {[llength $unclocked]} {
    add_failure "$mode: [llength $unclocked] register clock pins have no clock"
  }
}

# clock match in shift
set shift_means [expr {[dict exists $mean_insertion shift] ? [dict get $mean_insertion shift] : {}}]
if {[dict size $shift_means] != 2} {
  add_failure "shift: [dict size $shift_means] clocks measured, the match needs two"
} else {
  lassign [dict keys $shift_means] first second
  set difference [expr {abs([dict get $shift_means $first] - [dict get $shift_means $second])}]
  set match_line [format "shift: mean insertion delay of %s %.3f ns and %s %.3f ns differ by %.3f ns" $first \
    [dict get $shift_means $first] $second [dict get $shift_means $second] $difference]
  report_line $match_line
  if {$difference > $shift_match_max} {
    add_failure [format "%s, over %.3f ns" $match_line $shift_match_max]
  }
}

finish
