set flow_dir [file dirname [info script]]
set input_db $::env(RUN_DIR)/floorplan/demura.odb
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
set block [ord::get_db_block]

# conb_1 and and2_0 next to some cells break npc.2 (two and2_0 in the routed layout of 8fab09d)
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# The logic column is held to COLUMN_MAX_DENSITY during global placement, so that what does not fit
# spreads into the channels beside it. The limit goes again before legalization, which rejects taps
# under a blockage.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# Global placement holds the column to COLUMN_PLACE_DENSITY, which may lie under the check's
# COLUMN_MAX_DENSITY, because repair and legalization add to the column afterwards.
set column_limit [create_blockage -max_density [expr {round(100 * $::env(COLUMN_PLACE_DENSITY))}] -region [list \
  [[odb::dbDoubleProperty_find $block column_left] getValue] [expr {[$core yMin] / double($dbu)}] \
  [[odb::dbDoubleProperty_find $block column_right] getValue] [expr {[$core yMax] / double($dbu)}]]]

# gaps between neighbouring macros, and between a macro and the core edge, outside the column
# Left free, the placer fills a gap with logic, and the nets that must pass through it between two
# channels then overflow the router where the gap meets the channel. The limit goes again before
# legalization, so that the drivers of the pins in the gap may still stand there.
set column_left [[odb::dbDoubleProperty_find $block column_left] getValue]
set column_right [[odb::dbDoubleProperty_find $block column_right] getValue]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}
proc facing_box {box boxes side} {
  set best ""
  foreach other $boxes {
    if {[lindex $other 1] >= [lindex $box 3] || [lindex $other 3] <= [lindex $box 1]} {
      continue
    }
    if {$side eq "W" && [lindex $other 2] <= [lindex $box 0] && ($best eq "" || [lindex $other 2] > [lindex $best 2])} {
      set best $other
    }
    if {$side eq "E" && [lindex $other 0] >= [lindex $box 2] && ($best eq "" || [lindex $other 0] < [lindex $best 0])} {
      set best $other
    }
  }
  return $best
}

set gaps {}
foreach box $macro_boxes {
  set left [facing_box $box $macro_boxes W]
  if {$left eq ""} {
    set left [list [lindex $core_box 0] [lindex $box 1] [lindex $core_box 0] [lindex $box 3]]
  }
  lappend gaps [list $left $box]
  if {[facing_box $box $macro_boxes E] eq ""} {
    lappend gaps [list $box [list [lindex $core_box 2] [lindex $box 1] [lindex $core_box 2] [lindex $box 3]]]
  }
}
set gap_limits {}
foreach pair $gaps {
  lassign $pair left right
  if {[lindex $left 2] < $column_right && [lindex $right 0] > $column_left} {
    continue
  }
  set gap [list [lindex $left 2] [expr {max([lindex $left 1], [lindex $right 1])}] \
    [lindex $right 0] [expr {min([lindex $left 3], [lindex $right 3])}]]
  lappend gap_limits [create_blockage -max_density [expr {round(100 * $::env(GAP_MAX_DENSITY))}] -region $gap]
  puts "gap limit [format {%.2f %.2f %.2f %.2f} {*}$gap]"
}

# stretches of channels held to a density of their own during global placement: a list of
# {density x0 y0 x1 y1} in um (CHANNEL_LIMITS), lifted with the others before legalization
foreach limit $::env(CHANNEL_LIMITS) {
  lassign $limit density x0 y0 x1 y1
  lappend gap_limits [create_blockage -max_density [expr {round(100 * $density)}] -region [list $x0 $y0 $x1 $y1]]
  puts "channel limit $limit"
}

# A placement may start from another layout's placement (PLACE_START_DEF, revision A's for revision B):
# each cell takes its x there, and its y mapped band by band between the macro rows of the two
# outlines, so that a channel keeps the cells of the same channel, squeezed or stretched to its height,
# and a macro row keeps its cells at the same height beside its macros. Cells that the other layout
# lacks are left to the placer.
proc macro_bands {boxes} {
  set bands {}
  foreach box [lsort -real -index 0 $boxes] {
    lassign $box low high
    if {[llength $bands] && $low < [lindex $bands end 1]} {
      lset bands end 1 [expr {max([lindex $bands end 1], $high)}]
    } else {
      lappend bands [list $low $high]
    }
  }
  return $bands
}

proc map_band_y {y from to} {
  for {set index 1} {$index < [llength $from]} {incr index} {
    if {$y < [lindex $from $index] || $index == [llength $from] - 1} {
      set low [lindex $from [expr {$index - 1}]]
      set high [lindex $from $index]
      set new_low [lindex $to [expr {$index - 1}]]
      set new_high [lindex $to $index]
      return [expr {$new_low + ($y - $low) * double($new_high - $new_low) / ($high - $low)}]
    }
  }
}

proc place_from_def {def_file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set handle [open $def_file]
  set text [read $handle]
  close $handle
  if {![regexp {DIEAREA \( 0 0 \) \( [0-9]+ ([0-9]+) \)} $text -> start_die_height]} {
    error "no die area in $def_file"
  }
  set start_places [dict create]
  set from_boxes {}
  set to_boxes {}
  foreach {- name master status x y} [regexp -all -inline -line {^ *- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \)} $text] {
    set master_object [[ord::get_db] findMaster $master]
    if {$master_object ne "NULL" && [$master_object isBlock]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "macro $name of $def_file is not in this design"
      }
      lappend from_boxes [list $y [expr {$y + [$master_object getHeight]}]]
      lappend to_boxes [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    } elseif {$status eq "PLACED"} {
      dict set start_places $name [list $x $y]
    }
  }
  # band edges from the core's foot to its head; both outlines share the core's margins
  set from [concat [list [$core yMin]] {*}[macro_bands $from_boxes] [list [expr {[$core yMax] + $start_die_height - [$die yMax]}]]]
  set to [concat [list [$core yMin]] {*}[macro_bands $to_boxes] [list [$core yMax]]]
  if {[llength $from] != [llength $to]} {
    error "the macro rows of $def_file do not match this floorplan"
  }
  puts "placement start from $def_file: band edges [join $from { }] -> [join $to { }]"
  set placed 0
  set left 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
      incr left
      continue
    }
    lassign [dict get $start_places $name] x y
    $inst setLocation $x [expr {round([map_band_y $y $from $to])}]
    $inst setPlacementStatus PLACED
    incr placed
  }
  puts "placement start: $placed cells placed, $left left to the placer"
}

# first placement orders the scan chains
if {$::env(PLACE_START_DEF) ne ""} {
  place_from_def $::env(PLACE_START_DEF)
  global_placement -random_seed $::env(PLACE_SEED) -incremental -density $::env(PLACE_DENSITY)
} else {
  global_placement -random_seed $::env(PLACE_SEED) -density $::env(PLACE_DENSITY)
}
scan_stitch_chains

global_placement -random_seed $::env(PLACE_SEED) -incremental -timing_driven -density $::env(PLACE_DENSITY)
foreach limit [concat $column_limit $gap_limits] {
  odb::dbBlockage_destroy $limit
}

# one tie cell beside each load, because a single tie cell reaches loads across the die
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO

estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

# slow-corner setup by clock, fast-corner hold, and cell area
estimate_parasitics -placement
set report [open $::env(STAGE_DIR)/timing.rpt w]
foreach clock {clk_pix clk_map asynchronous} {
  set worst ""
  set total 0.0
  set ends 0
  foreach path [find_timing_paths -path_group $clock -corner slow -sort_by_slack -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr ends
    }
  }
  puts $report [format "%s setup WNS %.3f ns TNS %.3f ns failing endpoints %d" $clock $worst $total $ends]
}
set hold [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 1] 0]
puts $report [format "hold WNS %.3f ns (fast corner, ideal clocks)" [get_property $hold slack]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match *tapvpwrvgnd* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
puts $report [format "standard-cell area %.0f um2 without taps" $cell_area]
close $report

# slow-corner slew at the SRAM data and control inputs, with the count of address and mask pins over
# the 0.04 ns of their Liberty; the clock pins wait for the tree
set slew_report [open $::env(STAGE_DIR)/macro_slew.rpt w]
puts $slew_report [format "%-36s %-12s %9s %9s" macro worst_pin slew_ns over_0.04]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[regexp {^clk} [get_property $pin name]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_property $pin name]
    }
    if {[regexp {^(addr|wmask)} [get_property $pin name]] && $slew > 0.04} {
      incr over
    }
  }
  puts $slew_report [format "%-36s %-12s %9.3f %9d" [$inst getName] $worst_pin $worst $over]
}
close $slew_report

report_checks -path_delay max -corner slow -group_path_count 2 > $::env(STAGE_DIR)/worst_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(STAGE_DIR)/drv.rpt

source $flow_dir/report_regions.tcl

write_db $::env(STAGE_DIR)/demura.odb
write_def $::env(STAGE_DIR)/demura_placed.def
write_verilog $::env(STAGE_DIR)/demura_placed.v
