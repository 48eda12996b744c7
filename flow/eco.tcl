set flow_dir [file dirname [info script]]
set input_db $::env(RUN_DIR)/route/demura.odb
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/fill.tcl
source $flow_dir/report_timing.tcl
source $flow_dir/repair.tcl
source $flow_dir/clock_tree.tcl
source $flow_dir/droute.tcl
free_scan_ports
if {[llength [info commands route_opt_settings]]} {
  route_opt_settings
}
set block [ord::get_db_block]
set platform_rules $platform_dir/rcx_patterns.rules

# Repair leaves slew misses on clock nets that antenna load cells joined, and behind single hold
# buffers with a long wire. Ports (no instance in the name) are the top's to drive. Each driver is sized up within its family, and where it is the largest
# already, a clkbuf_8 is put halfway between it and the failing loads.
proc mend_slew_violations {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins $name]
      if {[get_property $pin direction] eq "input"} {
        dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set half_dbu [expr {2.0 * [$block getDbUnitsPerMicron]}]
  dict for {net_name loads} $nets {
    set driver_pins [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    if {[llength $driver_pins] == 0} {
      continue
    }
    set driver [get_cells -of_objects $driver_pins]
    set master [get_property $driver ref_name]
    set bigger ""
    if {[regexp {^(.*)_(\d+)$} $master -> family size]} {
      foreach candidate {2 4 8 12 16} {
        if {$candidate > $size && [$db findMaster ${family}_$candidate] ne "NULL"} {
          set bigger ${family}_$candidate
          break
        }
      }
    }
    if {$bigger ne ""} {
      replace_cell $driver $bigger
      continue
    }
    lassign [[$block findInst [get_full_name $driver]] getLocation] x y
    set x [expr {$x / $half_dbu}]
    set y [expr {$y / $half_dbu}]
    foreach load $loads {
      lassign [[$block findInst [get_full_name [get_cells -of_objects $load]]] getLocation] load_x load_y
      set x [expr {$x + $load_x / $half_dbu / [llength $loads]}]
      set y [expr {$y + $load_y / $half_dbu / [llength $loads]}]
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $loads -location [list $x $y] \
      -buffer_name eco_slew -net_name eco_slew_net
  }
  return [dict size $nets]
}

# Halfway between driver and loads, or where that point lies on a macro, beside the macro edge that
# adds the shorter way round, since met1 to met4 are blocked over the macros and the wire goes round.
proc repeater_site {x0 y0 x1 y1 boxes} {
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set clearance [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set step 0} {$step < 4} {incr step} {
    set inside ""
    foreach box $boxes {
      lassign $box box_x0 box_y0 box_x1 box_y1
      if {$x > $box_x0 && $x < $box_x1 && $y > $box_y0 && $y < $box_y1} {
        set inside $box
        break
      }
    }
    if {$inside eq ""} {
      break
    }
    lassign $inside box_x0 box_y0 box_x1 box_y1
    set west [expr {$box_x0 - $clearance}]
    set east [expr {$box_x1 + $clearance}]
    if {abs($x0 - $west) + abs($x1 - $west) <= abs($x0 - $east) + abs($x1 - $east)} {
      set x $west
    } else {
      set x $east
    }
  }
  return [list $x $y]
}

# Clock nets whose loads stand over the slew limit after the repair get a clkbuf_16 repeater, and a
# smaller clock driver is first sized up to clkbuf_16. The repeater takes the half of the loads that lies
# farther from the driver, split along the axis of their larger spread, and stands halfway along the
# way from the driver to their centroid (repeater_site), so each of the two wires is about half as
# long. A second driver in parallel left the long wire: at the loads' centroid it stretched the
# driver's input net (0.50 to 0.59 ns at sign-off), and beside the driver its own output still reached
# 0.58 ns. Leaf nets whose register pins are over the tree's sink limit are sized only. The repair
# leaves clock nets alone.
proc split_clock_nets {limit sink_limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      set net [get_full_name [get_nets -of_objects [get_pins $name]]]
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }

  # leaf nets over the sink limit
  set sink_nets {}
  foreach net [clock_driver_nets] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_register_clock] && [get_property $pin slew_max] > $sink_limit} {
        set name [get_full_name $net]
        if {$name ni $nets} {
          lappend nets $name
          lappend sink_nets $name
        }
        break
      }
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [macro_boxes]
  set count 0
  set splits 0
  foreach net_name $nets {
    set db_net [$block findNet $net_name]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} {
      continue
    }
    set driver_pins [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    if {[llength $driver_pins] != 1} {
      continue
    }
    set driver [get_cells -of_objects $driver_pins]
    if {![string match sky130_fd_sc_hd__clkbuf_* [get_property $driver ref_name]]} {
      continue
    }
    if {[get_property $driver ref_name] ne "sky130_fd_sc_hd__clkbuf_16"} {
      replace_cell $driver sky130_fd_sc_hd__clkbuf_16
      puts "clock net $net_name: [get_full_name $driver] sized to clkbuf_16"
      incr count
      if {$net_name in $sink_nets} {
        continue
      }
    }
    lassign [[$block findInst [get_full_name $driver]] getLocation] driver_x driver_y
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
      lappend loads [list [get_full_name $pin] $x $y]
    }
    if {[llength $loads] == 0} {
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    if {$half == 0} {
      set groups [list $sorted]
    }
    set far ""
    set far_distance -1
    foreach group $groups {
      set center_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
      set center_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group])}]
      set distance [expr {abs($center_x - $driver_x) + abs($center_y - $driver_y)}]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far [list $group $center_x $center_y]
      }
    }
    lassign $far group center_x center_y
    set name eco_clock_split_$splits
    incr splits
    make_instance $name sky130_fd_sc_hd__clkbuf_16
    make_net ${name}_net
    connect_pin $net_name $name/A
    connect_pin ${name}_net $name/X
    foreach load $group {
      disconnect_pin $net_name [lindex $load 0]
      connect_pin ${name}_net [lindex $load 0]
    }
    [$block findNet ${name}_net] setSigType CLOCK
    lassign [repeater_site $driver_x $driver_y $center_x $center_y $boxes] site_x site_y
    place_inst -name $name -location [list [expr {$site_x / $dbu}] [expr {$site_y / $dbu}]]
    puts "clock net $net_name: [llength $group] of [llength $loads] loads to $name"
    incr count
  }
  return $count
}

# SRAM outputs whose load, in the flow's extraction, is within ECO_MACRO_CAP_SHARE of the macro's own
# limit get a buf_4 beside the pin. Sign-off extracts more wire than the flow: it read 28.22 fF on a
# dout1 pin (limit 27.56 fF) where the flow's repair saw no miss.
proc buffer_macro_outputs {limit share} {
  set_max_capacitance [expr {$limit * $share}] [current_design]
  with_output_to_variable text {report_check_types -max_capacitance -violators}
  set_max_capacitance 1.0 [current_design]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+/dout\d\[\d+\])\s} $line -> name]} {
      continue
    }
    set pin [get_pins $name]
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set box [[$block findITerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads -location [list $x $y] \
      -buffer_name eco_macro_out -net_name eco_macro_out_net
    puts "macro output $name: buffered"
    incr count
  }
  return $count
}

# Only new and resized cells, and the cells within ECO_NEIGHBOUR_DISTANCE of them, may move, so that the
# rest of the routing stays as it is. A resized clock buffer found no room between locked neighbours.
proc route_patch {masters} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(ECO_NEIGHBOUR_DISTANCE) * $dbu)}]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lassign [$inst getLocation] x y
      dict set changed [expr {$x / $reach}],[expr {$y / $reach}] 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name] || \
        [dict get $masters $name] ne [[$inst getMaster] getName]} {
      continue
    }
    lassign [$inst getLocation] x y
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {[dict exists $changed [expr {$x / $reach + $dx}],[expr {$y / $reach + $dy}]]} {
          set near 1
        }
      }
    }
    if {!$near} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The padding beside conb_1 guides legalization of the new cells only. Locked neighbours of the
  # routed layout may stand closer, as fill cells did before they were removed.
  set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 0 -right 0
  check_placement
  global_route -end_incremental

  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_time_limit $::env(DROUTE_TIME_LIMIT)

  # Rerouted long nets can break the antenna rules again.
  if {[check_antennas] > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_time_limit $::env(DROUTE_TIME_LIMIT)
  }

  # Violations that the patch's call leaves get further calls from its wires and then the route stage's
  # rounds of rip-up, as the route stage's own do: on revision B's routed layout of e57a7b1 the call
  # ended with 25 shorts, and extraction then refused the layout. Rip-up alone took those 25 to 865
  # and then 718, where the layout tool's repair closed 5 shorts in three further calls.
  set violations [route_violation_count $::env(STAGE_DIR)/route_drc_patch_1.rpt]
  puts "route patch call 1: $violations violations"
  for {set call 2} {$violations > 0 && $call <= $::env(DROUTE_CALLS)} {incr call} {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_time_limit $::env(DROUTE_TIME_LIMIT)
    set violations [route_violation_count $::env(STAGE_DIR)/route_drc_patch_$call.rpt]
    puts "route patch call $call: $violations violations"
  }
  set violations [ripup_rounds $violations $::env(STAGE_DIR)/route_drc_patch_[expr {min($call - 1, $::env(DROUTE_CALLS))}].rpt \
    $::env(DROUTE_RIPUP_ROUNDS) $::env(STAGE_DIR)/route_drc_patch_ripup]
  puts "route patch: $violations violations after rip-up"
}

# Fill and decap cells from the route stage's filler_placement. The layout database reads the kit's
# decap cells as plain core cells, so remove_fillers leaves them: on revision B's routed layout they
# held 347,658 um2, and the ECO found the rows 95.7 % full and could neither buffer nor size.
proc remove_fill_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER_* [$inst getName]] && \
        [regexp {__(decap|fill)_\d+$} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  return $count
}

# setup and hold ends, slew against the SDC's limit less the margin, capacitance, antennas, and slew
# against the SDC's own limit
proc violation_counts {} {
  set_max_transition $::env(SDC_SLEW_LIMIT) [current_design]
  set slew_at_limit [sta::max_slew_violation_count]
  set_max_transition $::count_limit [current_design]
  return [list [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [check_antennas] $slew_at_limit]
}

# The routed layout goes on as it was, with the reason in the ECO's report.
proc drop_patch {summary reason} {
  puts $summary "patch dropped: $reason; the routed layout is kept"
  close $summary
  foreach file {demura.odb demura.def demura.v demura.spef} {
    file copy -force $::env(RUN_DIR)/route/$file $::env(STAGE_DIR)/$file
  }
  exit 0
}

# violations left by the route
# The ECO mends slew against ECO_SLEW_LIMIT. Sign-off extracts more wire capacitance than the flow and
# found 8 pins between 0.50 and 0.525 ns where the flow saw none, but a limit of 0.44 ns changed 254
# ends, and detailed routing of the patch then left shorts (run F1 of runs/clock_structure.rst).
# Violations are counted against the SDC's slew limit less ECO_SLEW_MARGIN percent.
set count_limit [expr {$::env(SDC_SLEW_LIMIT) * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
read_spef $::env(RUN_DIR)/route/demura.spef
set_max_transition $count_limit [current_design]
set before [violation_counts]
read_mode shift
set shift_hold_before [sta::endpoint_violation_count min]
read_mode func
write_timing_report $::env(STAGE_DIR)/timing_before.rpt
puts "before ECO: setup [lindex $before 0], hold [lindex $before 1], slew [lindex $before 2],\
  capacitance [lindex $before 3], antenna [lindex $before 4], slew at the SDC's limit [lindex $before 5]"

if {[tcl::mathop::+ {*}[lrange $before 0 4]] > 0 && [llength [info commands eco_repair_routed]]} {
  # The layout tool's own repair of the routed layout (tools/): it repairs on its extraction, routes
  # and extracts again, and undoes a round that leaves more violations. Slew and load are repaired
  # with ECO_SLEW_MARGIN and ECO_CAP_MARGIN percent in hand, against the SDC's limits.
  puts "fill and decap cells removed [remove_fill_cells]"
  set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
  set_max_transition $::env(SDC_SLEW_LIMIT) [current_design]
  eco_repair_routed $platform_rules $::env(ECO_SLEW_MARGIN) $::env(ECO_CAP_MARGIN) $::env(ECO_SETUP_SLACK_MARGIN) \
    $::env(ECO_HOLD_SLACK_MARGIN) $::env(DROUTE_TIME_LIMIT)

  # clock nets that the repair leaves over the limit
  extract_parasitics -ext_model_file $platform_rules
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  set split [split_clock_nets $count_limit $::env(CLOCK_SINK_SLEW_MAX)]
  puts "clock nets split or sized $split"
  set macro_outputs [buffer_macro_outputs $::env(ECO_MACRO_CAP_LIMIT) $::env(ECO_MACRO_CAP_SHARE)]
  puts "macro outputs buffered $macro_outputs"
  incr split $macro_outputs
  if {$split > 0} {
    # a repeater makes its far loads' clock later, so hold is padded again in both modes
    repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
    puts "delay cells for hold in mode shift [pad_shift_hold $::env(ECO_HOLD_SLACK_MARGIN) -global_routing]"
    route_patch $masters
  } else {
    global_route -end_incremental
  }
  set_max_transition $count_limit [current_design]
  set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 0 -right 0
  place_fill
  global_connect
  check_placement
  # Extraction refuses a layout with shorts (RCX-0577), which drops the patch.
  if {[catch {extract_parasitics -ext_model_file $platform_rules} message]} {
    set summary [open $::env(STAGE_DIR)/eco.rpt w]
    drop_patch $summary "extraction refused the patched layout ($message)"
  }
  write_spef $::env(STAGE_DIR)/demura.spef
  read_spef $::env(STAGE_DIR)/demura.spef
} elseif {[tcl::mathop::+ {*}[lrange $before 0 4]] > 0} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  puts "fill and decap cells removed [remove_fill_cells]"
  set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
  global_route -start_incremental
  # Only the failing ends are mended. Repair of the whole design on a routed layout resized thousands of
  # cells, and the incremental route that followed stopped on congestion (GRT-0232).
  if {[lindex $before 1] > 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
  }
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  mend_slew_violations

  route_patch $masters

  set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 0 -right 0
  place_fill
  global_connect
  check_placement
  extract_parasitics -ext_model_file $platform_rules
  write_spef $::env(STAGE_DIR)/demura.spef
  read_spef $::env(STAGE_DIR)/demura.spef
} else {
  file copy -force $::env(RUN_DIR)/route/demura.spef $::env(STAGE_DIR)/demura.spef
}

# checks on the patched layout
set drc_file $::env(STAGE_DIR)/drc.rpt
drt::check_drc -output_file $drc_file
set drc_count 0
if {[file exists $drc_file]} {
  set drc_count [regexp -all -line {^\s*violation type:} [read [set handle [open $drc_file]]]]
  close $handle
}
set unrouted [unrouted_nets]
set after [violation_counts]
read_mode shift
set shift_hold_after [sta::endpoint_violation_count min]
read_mode func

write_timing_report $::env(STAGE_DIR)/timing.rpt
report_clock_skew > $::env(STAGE_DIR)/clock_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 2 > $::env(STAGE_DIR)/worst_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 2 > $::env(STAGE_DIR)/worst_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/drv.rpt

set summary [open $::env(STAGE_DIR)/eco.rpt w]
puts $summary [format "%-20s %8s %8s" violations before after]
foreach kind [list setup hold "slew at $count_limit ns" capacitance antenna \
    "slew at $::env(SDC_SLEW_LIMIT) ns"] old $before new $after {
  puts $summary [format "%-20s %8d %8d" $kind $old $new]
}
puts $summary [format "%-20s %8d %8d" "hold in mode shift" $shift_hold_before $shift_hold_after]
puts $summary [format "%-20s %8s %8d" "detailed route" - $drc_count]
puts $summary [format "%-20s %8s %8d" "unrouted nets" - [llength $unrouted]]

# A patch that leaves more violations of any kind than it found, or any routing violation, is dropped,
# and the routed layout goes on as it was: on one layout the legalizer moved an input buffer 803 um
# and the patch broke setup and slew. Slew against the limit less the margin may rise where the
# count against the SDC's limit does not.
set worse [expr {$drc_count > 0 || [llength $unrouted] > 0 || $shift_hold_after > $shift_hold_before}]
foreach index {0 1 3 4 5} {
  if {[lindex $after $index] > [lindex $before $index]} {
    set worse 1
  }
}
if {$worse} {
  drop_patch $summary "it leaves more violations than it found"
}
close $summary

write_db $::env(STAGE_DIR)/demura.odb
write_def $::env(STAGE_DIR)/demura.def
write_verilog $::env(STAGE_DIR)/demura.v
