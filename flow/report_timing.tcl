# total overflow from the last congestion table that the global router printed
# overflow from the router's congestion report: the sum of what each listed gcell edge is over
# An incremental route prints no table, so its report is the only account of what it left.
proc report_overflow {file_name} {
  if {![file exists $file_name]} {
    error "no congestion report $file_name"
  }
  set channel [open $file_name]
  set overflow 0
  while {[gets $channel line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> count]} {
      incr overflow $count
    }
  }
  close $channel
  return $overflow
}

proc total_overflow {route_log {previous -1}} {
  set overflow $previous
  foreach line [split $route_log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> count]} {
      set overflow $count
    }
  }
  if {$overflow < 0} {
    error "the router printed no congestion table"
  }
  return $overflow
}

# worst and total negative slack of each path group
proc group_slacks {delay {corner ""}} {
  set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set table [dict create]
  foreach path [find_timing_paths -path_delay $delay {*}$corner_args -sort_by_slack -group_path_count 100000 \
      -endpoint_path_count 1] {
    set group [$path path_group_name]
    set slack [get_property $path slack]
    if {![dict exists $table $group]} {
      dict set table $group [list $slack 0.0 0]
    }
    lassign [dict get $table $group] worst total ends
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr ends
    }
    dict set table $group [list [expr {min($worst, $slack)}] $total $ends]
  }
  return $table
}

proc group_worst_slack {groups delay} {
  set table [group_slacks $delay]
  set worst ""
  foreach group $groups {
    if {[dict exists $table $group]} {
      set slack [lindex [dict get $table $group] 0]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# setup and hold by path group at both corners, limit violations and cell area
proc write_timing_report {file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $file_name w]
  puts $report [format "%-13s %-5s %-5s %9s %10s %6s" group check corner wns_ns tns_ns failing]
  foreach corner {slow fast} {
    foreach delay {max min} {
      dict for {group figures} [group_slacks $delay $corner] {
        lassign $figures worst total ends
        puts $report [format "%-13s %-5s %-5s %9.3f %10.3f %6d" [string map {" " _} $group] $delay $corner $worst \
          $total $ends]
      }
    }
  }

  puts $report ""
  foreach kind {slew capacitance fanout} {
    puts $report [format "max %-12s violations %d" $kind [sta::max_${kind}_violation_count]]
  }

  set cell_area 0.0
  set counts [dict create logic 0 tap 0 fill 0 clock 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[string match *tapvpwrvgnd* $name]} {
      dict incr counts tap
    } elseif {[regexp {__(fill|decap)_} $name]} {
      dict incr counts fill
    } else {
      set cell_area [expr {$cell_area + $area}]
      dict incr counts logic
      if {[regexp {__clkbuf_|__clkinv_} $name]} {
        dict incr counts clock
      }
    }
  }
  puts $report ""
  puts $report [format "standard-cell area %.0f um2 in %d cells without taps and fill" $cell_area [dict get $counts logic]]
  puts $report [format "clock buffers and inverters %d, taps %d, fill and decap %d" [dict get $counts clock] \
    [dict get $counts tap] [dict get $counts fill]]
  close $report
}
