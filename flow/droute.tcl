# Counting and rip-up of the violations that a detailed-routing call leaves, for the route stage and the
# ECO's route patch.

# violations in a report of drt::check_drc (written only where there are any)
proc route_violation_count {file_name} {
  drt::check_drc -output_file $file_name
  if {![file exists $file_name]} {
    return 0
  }
  set handle [open $file_name]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# the nets named in such a report
proc violation_nets {file_name} {
  set block [ord::get_db_block]
  set handle [open $file_name]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "violation_nets: net $name of $file_name is not in the layout"
    }
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

# A route that still has violations after its calls, a few shorts where more nets than tracks meet, gets
# rounds of rip-up: the wires of the nets named in the last report are destroyed, and a further call
# routes them anew from their guides, with the router's own passes around them (revision B's route
# of eaca195 ended its third call with 1 short on met2 between two nets, and extraction then refused
# the layout). Up to ROUNDS rounds, each writing PREFIX_N.rpt; returns the violations left.
proc ripup_rounds {violations last_report rounds prefix} {
  for {set round 1} {$violations > 0 && $round <= $rounds} {incr round} {
    set nets [violation_nets $last_report]
    if {[llength $nets] == 0} {
      break
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_time_limit $::env(DROUTE_TIME_LIMIT)
    set last_report ${prefix}_$round.rpt
    set violations [route_violation_count $last_report]
    puts "detailed route rip-up round $round: [llength $nets] nets routed anew, $violations violations"
  }
  return $violations
}
