set flow_dir [file dirname [info script]]
set input_db $::env(RUN_DIR)/cts/demura.odb
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/fill.tcl
source $flow_dir/report_timing.tcl
source $flow_dir/repair.tcl
source $flow_dir/clock_tree.tcl
free_scan_ports
# optimizer settings of the layout tool, where it has them (tools/)
if {[llength [info commands route_opt_settings]]} {
  route_opt_settings
}
set block [ord::get_db_block]
set platform_rules $platform_dir/rcx_patterns.rules

# Slew on the global routes by sizing alone, against a limit at the slow corner. Each driver of a
# signal net with a load over the limit is sized up one step within its family, for up to the given
# rounds, and nothing is buffered, so no cell is added to crowded channels. Clock nets,
# cells marked do-not-touch, ports and the largest size of a family are left as they are. Pins whose
# own limit is tighter than the limit (the SRAMs' address and mask pins) are not counted. Returns the
# count of changes.
proc size_slew_drivers {limit rounds} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set changed 0
  set left 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -global_routing
    set_max_transition $limit [current_design]
    with_output_to_variable text {report_check_types -max_slew -violators}
    set drivers [dict create]
    set left 0
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+/\S+)\s+([\d.]+)\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name pin_limit]} {
        continue
      }
      if {$pin_limit < $limit - 1e-6} {
        continue
      }
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      set driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver_pin] != 1} {
        continue
      }
      dict set drivers [get_full_name [get_cells -of_objects $driver_pin]] 1
    }
    set resized 0
    foreach name [dict keys $drivers] {
      set cell [get_cells $name]
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst isDoNotTouch]} {
        continue
      }
      set clock_driver 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_driver 1
        }
      }
      if {$clock_driver} {
        continue
      }
      set master [get_property $cell ref_name]
      if {![regexp {^(sky130_fd_sc_hd__.*)_(\d+)$} $master -> family size]} {
        continue
      }
      set bigger ""
      foreach candidate {2 4 8 12 16} {
        if {$candidate > $size && [$db findMaster ${family}_$candidate] ne "NULL"} {
          set bigger ${family}_$candidate
          break
        }
      }
      if {$bigger eq ""} {
        incr left
        continue
      }
      replace_cell $cell $bigger
      incr resized
    }
    incr changed $resized
    puts "slew sizing round $round: [dict size $drivers] drivers over $limit ns, $resized sized, $left at their largest size"
    if {$resized == 0} {
      break
    }
  }
  set_max_transition $::env(SDC_SLEW_LIMIT) [current_design]
  return $changed
}

set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# global route
tee -variable route_log [list global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt \
  -allow_congestion -verbose]
set overflow [total_overflow $route_log]
puts "global route overflow $overflow"

# repair on global routes
# The router keeps its guides up to date for the cells that repair adds or moves.
estimate_parasitics -global_routing
global_route -start_incremental
puts "clock drivers sized for slew [size_clock_drivers $::env(CLOCK_SINK_SLEW_MAX) $::env(CLOCK_NODE_SLEW_MAX) 3 \
  -global_routing]"
if {$::env(ROUTE_REPAIR_DESIGN)} {
  repair_design {*}$::env(REPAIR_TOOL_ARGS)
}
if {$::env(ROUTE_REPAIR_SETUP)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(ROUTE_REPAIR_TOOL_ARGS)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts "delay cells for hold in mode shift [pad_shift_hold $::env(HOLD_SLACK_MARGIN) -global_routing]"
if {$::env(ROUTE_REPAIR_DESIGN)} {
  repair_design {*}$::env(REPAIR_TOOL_ARGS)
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repaired.rpt
set overflow [report_overflow $::env(STAGE_DIR)/congestion_repaired.rpt]

# Slew by sizing on the repaired global routes (ROUTE_SIZE_SLEW_LATE ns, 0: off): legalization and the
# incremental route above move wires, and the slews that they leave are judged only here. Sizing ahead
# of the repair lengthened hold repair, whose buffers filled revision B's channels (runs s1, s2 of
# runs/revb_slew_sizing.rst); here, on revision B, it took sign-off's slew pins from 51 to 35 (run s3).
if {$::env(ROUTE_SIZE_SLEW_LATE) > 0} {
  global_route -start_incremental
  puts "drivers sized for slew on the repaired global routes [size_slew_drivers $::env(ROUTE_SIZE_SLEW_LATE) 3]"
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_sized.rpt
  set overflow [report_overflow $::env(STAGE_DIR)/congestion_sized.rpt]
}

# antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement

estimate_parasitics -global_routing
write_timing_report $::env(STAGE_DIR)/timing_groute.rpt
write_db $::env(STAGE_DIR)/demura_groute.odb

# Detailed routing starts only on a global route within ROUTE_MAX_OVERFLOW and with the register paths
# of both clocks nearly met, because it takes most of the stage and a congested or late layout will not
# converge. The group of the max-delay exceptions is left out of the gate, because the crossings have
# their own bounds and are repaired with the rest.
set worst_setup [group_worst_slack {clk_pix clk_map} max]
set worst_hold [group_worst_slack {clk_pix clk_map} min]
puts [format "global route: overflow %d, setup WNS %.3f ns, hold WNS %.3f ns" $overflow $worst_setup $worst_hold]
if {$overflow > $::env(ROUTE_MAX_OVERFLOW) || $worst_setup < -$::env(DROUTE_MAX_SETUP_MISS)} {
  error "global route is not ready for detailed routing"
}

# detailed route
# A call that ends with violations is followed by another from its wires, up to DROUTE_CALLS in all, and
# then by rounds of rip-up (flow/droute.tcl).
source $flow_dir/droute.tcl
for {set call 1} {$call <= $::env(DROUTE_CALLS)} {incr call} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_time_limit $::env(DROUTE_TIME_LIMIT)
  set violations [route_violation_count $::env(STAGE_DIR)/route_drc_$call.rpt]
  puts "detailed route call $call: $violations violations"
  if {$violations == 0} {
    break
  }
}
set violations [ripup_rounds $violations $::env(STAGE_DIR)/route_drc_[expr {min($call, $::env(DROUTE_CALLS))}].rpt \
  $::env(DROUTE_RIPUP_ROUNDS) $::env(STAGE_DIR)/route_drc_ripup]

# fill
# The padding beside conb_1 keeps logic cells away; fill cells may abut it, and the check would count them.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 0 -right 0
place_fill
global_connect
check_placement

# checks on the routed layout
set drc_file $::env(STAGE_DIR)/drc.rpt
drt::check_drc -output_file $drc_file
set antenna_count [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]

set unrouted [unrouted_nets]

extract_parasitics -ext_model_file $platform_rules
write_spef $::env(STAGE_DIR)/demura.spef
read_spef $::env(STAGE_DIR)/demura.spef
write_timing_report $::env(STAGE_DIR)/timing.rpt
report_clock_skew > $::env(STAGE_DIR)/clock_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 2 > $::env(STAGE_DIR)/worst_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 2 > $::env(STAGE_DIR)/worst_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/drv.rpt
set slew_count [sta::max_slew_violation_count]
set capacitance_count [sta::max_capacitance_violation_count]
read_mode shift
set shift_hold_count [sta::endpoint_violation_count min]
write_timing_report $::env(STAGE_DIR)/timing_shift.rpt
read_mode func
read_spef $::env(STAGE_DIR)/demura.spef

set drc_count 0
if {[file exists $drc_file]} {
  set drc_count [regexp -all -line {^\s*violation type:} [read [set handle [open $drc_file]]]]
  close $handle
}
set summary [open $::env(STAGE_DIR)/route.rpt w]
puts $summary "global route overflow $overflow"
puts $summary "detailed route violations $drc_count"
puts $summary "antenna violations $antenna_count"
puts $summary "slew violations $slew_count, capacitance violations $capacitance_count"
puts $summary "hold endpoints in mode shift $shift_hold_count"
puts $summary "unrouted nets [llength $unrouted] [lrange $unrouted 0 9]"
close $summary

# A routed layout with router violations or unrouted nets goes no further.
if {$drc_count > 0 || [llength $unrouted] > 0} {
  error "routed layout has $drc_count router violations and [llength $unrouted] unrouted nets ($::env(STAGE_DIR)/route.rpt)"
}

write_db $::env(STAGE_DIR)/demura.odb
write_def $::env(STAGE_DIR)/demura.def
write_verilog $::env(STAGE_DIR)/demura.v
