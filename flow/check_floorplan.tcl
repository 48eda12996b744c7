set flow_dir [file dirname [info script]]
read_db $::env(STAGE_DIR)/demura.odb
source $flow_dir/scan.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc property {name} {
  return [[odb::dbDoubleProperty_find [ord::get_db_block] $name] getValue]
}

set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box dx]] * [um [$box dy]]}]
  }
}

# utilization of the scan netlist
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $macro_area - [property halo_area]}]
set utilization [expr {100.0 * [property scan_cell_area] / $free_area}]
# Revision B gives up a strip of REVB_STRIP_SHARE of the free area, which raises the figure to at most
# CORE_UTILIZATION / (1 - REVB_STRIP_SHARE).
set expected $::env(CORE_UTILIZATION)
if {$::env(REVISION) eq "B"} {
  set highest [expr {$expected / (1.0 - $::env(REVB_STRIP_SHARE)) + 0.5}]
  puts [format "utilization %.2f %% of %.0f um2 free (%.2f to %.2f %%)" $utilization $free_area $expected $highest]
  if {$utilization < $expected || $utilization > $highest} {
    fail "utilization"
  }
} else {
  puts [format "utilization %.2f %% of %.0f um2 free (expected %.2f %%)" $utilization $free_area $expected]
  if {abs($utilization - $expected) > 0.5} {
    fail "utilization"
  }
}

# routing layers
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
puts "signal routing $min_layer to $max_layer"
if {$min_layer ne "met1" || $max_layer ne "met4" || $::env(MAX_ROUTING_LAYER) ne "met4"} {
  fail "signal routing must use met1 to met4"
}

# macro rows from the north and channel heights
set bands {}
foreach inst $macros {
  set box [$inst getBBox]
  set index [lsearch -exact -index 0 $bands [$box yMin]]
  if {$index < 0} {
    set index [llength $bands]
    lappend bands [list [$box yMin] [$box yMax] {}]
  }
  lset bands $index 1 [expr {max([lindex $bands $index 1], [$box yMax])}]
  lset bands $index 2 [concat [lindex $bands $index 2] [list $inst]]
}
set bands [lsort -integer -decreasing -index 0 $bands]
if {[llength $bands] != 3} {
  fail "macros stand in [llength $bands] rows, not 3"
}
set edges [list [$core yMax]]
foreach band $bands {
  lappend edges [lindex $band 1] [lindex $band 0]
}
lappend edges [$core yMin]
foreach name {N A B S} index {0 2 4 6} {
  set height [um [expr {[lindex $edges $index] - [lindex $edges [expr {$index + 1}]]}]]
  puts [format "channel %s %.2f um" $name $height]
  if {$height < $::env(CHANNEL_MIN_HEIGHT)} {
    fail "channel $name is under $::env(CHANNEL_MIN_HEIGHT) um"
  }
}

# macro orientation, pin sides and rows in front of them
# The read data (dout1) faces channel A in the north row and north in the other two.
set rows [$block getRows]
proc row_coverage {x0 y0 x1 y1} {
  global rows
  set covered 0.0
  foreach row $rows {
    set box [$row getBBox]
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set covered [expr {$covered + double($dx) * $dy}]
    }
  }
  return [expr {$covered / (double($x1 - $x0) * ($y1 - $y0))}]
}

proc nearest_row_distance {x y} {
  global rows
  set best 1e30
  foreach row $rows {
    set box [$row getBBox]
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    set best [expr {min($best, hypot($dx, $dy))}]
  }
  return $best
}

# The rows start a clearance away from the macro. Pins are merged into stretches with 10 um margins,
# joined where less than PIN_SIDE_SPACE apart, as in the floorplan.
set depth [expr {round($::env(PIN_SIDE_SPACE) * $dbu)}]
set clear_x [expr {round([property row_clear_x] * $dbu)}]
set clear_y [expr {round([property row_clear_y] * $dbu)}]
set margin [expr {10 * $dbu}]
set row_step [[[lindex $rows 0] getBBox] dy]
set pin_report [open $::env(STAGE_DIR)/macro_pins.rpt w]
puts $pin_report [format "%-40s %-12s %-5s %s" macro pin edge row_distance_um]
set band_index 0
foreach band $bands {
  foreach inst [lindex $band 2] {
    set name [$inst getName]
    set box [$inst getBBox]
    set read_edge ""
    set sides {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set edge [lindex [lsort -real -index 1 [list \
        [list W [expr {$x - [$box xMin]}]] [list E [expr {[$box xMax] - $x}]] \
        [list S [expr {$y - [$box yMin]}]] [list N [expr {[$box yMax] - $y}]]]] 0 0]
      dict lappend sides $edge [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
      if {[$mterm getName] eq "dout1\[0\]"} {
        set read_edge $edge
      }
      set distance [um [nearest_row_distance $x $y]]
      puts $pin_report [format "%-40s %-12s %-5s %.1f" $name [$mterm getName] $edge $distance]
      if {$distance > 150.0} {
        fail "$name [$mterm getName] is [format %.1f $distance] um from the nearest row"
      }
    }
    set wanted [expr {$band_index == 0 ? "S" : "N"}]
    puts "$name [$inst getOrient] at [um [$box xMin]] [um [$box yMin]], read data $read_edge"
    if {$read_edge ne $wanted} {
      fail "$name has dout1 on its $read_edge edge, not $wanted"
    }
    dict for {edge pins} $sides {
      set along [expr {$edge in {N S} ? 0 : 1}]
      set stretches {}
      foreach pin [lsort -integer -index $along $pins] {
        set low [expr {[lindex $pin $along] - $margin}]
        set high [expr {[lindex $pin [expr {$along + 2}]] + $margin}]
        if {[llength $stretches] && $low - [lindex $stretches end 1] < $depth} {
          lset stretches end 1 [expr {max($high, [lindex $stretches end 1])}]
        } else {
          lappend stretches [list $low $high]
        }
      }
      foreach stretch $stretches {
        lassign $stretch low high
        set row_above [expr {[$core yMin] + (([$box yMax] + $clear_y - [$core yMin] + $row_step - 1) / $row_step) * $row_step}]
        set row_below [expr {[$core yMin] + (([$box yMin] - $clear_y - [$core yMin]) / $row_step) * $row_step}]
        switch $edge {
          N {set front [list $low $row_above $high [expr {$row_above + $depth}]]}
          S {set front [list $low [expr {$row_below - $depth}] $high $row_below]}
          W {set front [list [expr {[$box xMin] - $clear_x - $depth}] $low [expr {[$box xMin] - $clear_x}] $high]}
          E {set front [list [expr {[$box xMax] + $clear_x}] $low [expr {[$box xMax] + $clear_x + $depth}] $high]}
        }
        set coverage [row_coverage {*}$front]
        if {$coverage < 0.95} {
          fail "$name $edge edge faces [format %.0f [expr {100 * $coverage}]] % rows over $::env(PIN_SIDE_SPACE) um at [um $low] to [um $high]"
        }
      }
    }
  }
  incr band_index
}
close $pin_report

# keep-outs
# Every macro has halos, and no cell stands on a macro or a hard blockage.
set blockages {}
array set halos {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  lappend blockages [[$blockage getBBox] getBox]
  set owner [$blockage getInstance]
  if {$owner ne "NULL"} {
    set halos([$owner getName]) 1
  }
}
foreach inst $macros {
  if {![info exists halos([$inst getName])]} {
    fail "[$inst getName] has no halo"
  }
  lappend blockages [$inst getBBox]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $blockages {
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
      incr intruders
      break
    }
  }
}
puts "cells in keep-outs: $intruders"
if {$intruders} {
  fail "$intruders cells stand in keep-outs"
}

# pin sides
set column_left [expr {round([property column_left] * $dbu)}]
set column_right [expr {round([property column_right] * $dbu)}]
set strip_top [expr {[$core yMax] - ($::env(REVISION) eq "B" ? 0 : round([property strip_height] * $dbu))}]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^pixel_in_} $name]} {
    set ok [expr {[$box xMin] == [$die xMin] && $y < $strip_top}]
  } elseif {[regexp {^pixel_out_} $name]} {
    set ok [expr {[$box xMax] == [$die xMax] && $y < $strip_top}]
  } elseif {[regexp {^map_} $name]} {
    set ok [expr {[$box yMax] == [$die yMax] && $x > $column_left && $x < $column_right}]
  } else {
    set ok [expr {[$box yMin] == [$die yMin] && $x > $column_left && $x < $column_right}]
  }
  if {!$ok} {
    fail "pin $name at [um $x] [um $y] is off its edge"
  }
}

# revision B keeps the west, east and south pins of revision A where they are
if {$::env(REVISION) eq "B"} {
  set def_file $::env(REVISION_A_DIR)/floorplan/demura.def
  if {![file exists $def_file]} {
    fail "no revision A floorplan at $def_file to compare the pins with"
  } else {
    set def [open $def_file]
    set pin ""
    array set pins_a {}
    foreach line [split [read $def] "\n"] {
      if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
        set pin $name
      } elseif {$pin ne "" && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
        set pins_a($pin) [list $x $y]
        set pin ""
      }
    }
    close $def
    set moved 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || [regexp {^map_} $name]} {
        continue
      }
      set box [$bterm getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {![info exists pins_a($name)] || $pins_a($name) ne $location} {
        incr moved
      }
    }
    puts "west, east and south pins moved from revision A: $moved"
    if {$moved} {
      fail "$moved west, east and south pins differ from revision A"
    }
  }
}

# scan chains
# A chain is followed from scan_in through the scan inputs, lockup latches and the buffers that
# inverters that repair put into it, to scan_out.
proc driver_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# port that drives a net through buffers and an even number of inverters
proc port_behind_buffers {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "" : [$bterm getName]}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {__(clk)?(inv|invlp)_\d+$} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {__(clk)?(buf|dlygate4sd\d|dlymetal6s\ds|dlybuf4s\d+)_\d+$} $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc scan_sink {net} {
  set through {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [regexp {__dlxtn_\d+$} $master])} {
      return $inst
    }
    if {[regexp {__(clk)?(buf|bufbuf|inv|bufinv|invlp|dlygate4sd\d|dlymetal6s\ds|dlybuf4s\d+)_\d+$} $master]} {
      lappend through $inst
    }
    # the scan_out gate, held open by scan_mode
    if {[regexp {__and2_\d+$} $master]} {
      set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
      if {[port_behind_buffers [$other getNet]] eq "scan_mode"} {
        lappend through $inst
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out} [$bterm getName]]} {
      return port
    }
  }
  foreach inst $through {
    set sink [scan_sink [[driver_iterm_of $inst] getNet]]
    if {$sink ne ""} {
      return $sink
    }
  }
  return ""
}

set table [scan_flop_table]
set lengths {}
set visited 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set previous ""
  while {1} {
    set next [scan_sink $net]
    if {$next eq "port"} {
      break
    }
    if {$next eq ""} {
      fail "chain $chain breaks after $length flops at net [$net getName]"
      break
    }
    if {[dict exists $table $next]} {
      set domain [lindex [dict get $table $next] 0]
      if {$previous ne "" && [lindex [dict get $table $previous] 0] eq "clk_map" && $domain eq "clk_pix"} {
        fail "chain $chain passes from clk_map to clk_pix without a lockup latch"
      }
      set previous $next
      incr length
    } else {
      set previous ""
    }
    set net [[$next findITerm Q] getNet]
  }
  if {$previous ne "" && [lindex [dict get $table $previous] 1]} {
    fail "chain $chain ends on synchronizer first stage [$previous getName]"
  }
  lappend lengths $length
  incr visited $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan chains: $lengths ($visited of [dict size $table] flops)"
if {[llength $lengths] != 8 || $longest - $shortest > 1 || $visited != [dict size $table]} {
  fail "scan chains are not 8 chains balanced within one flop over every flop"
}

if {$failures} {
  error "$failures floorplan and scan checks failed"
}
puts "floorplan and scan checks passed"
