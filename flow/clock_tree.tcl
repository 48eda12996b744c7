# Repair sizes, moves and removes cells that were put in by hand unless they are marked, so every clock
# cell placed here is kept once it is wired.
set ::clock_structure_cells {}

proc keep_clock_cell {inst} {
  lappend ::clock_structure_cells $inst
}

proc mark_clock_cells {} {
  foreach inst $::clock_structure_cells {
    $inst setDoNotTouch 1
  }
  return [llength $::clock_structure_cells]
}

proc insert_clock_buffer {net master_name name x y} {
  set block [ord::get_db_block]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  keep_clock_cell $inst
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $new_net
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $new_net
}

proc register_mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "INF" && $arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# delay ahead of the root of the earlier tree, so that in mode shift, where one source drives both
# clock pins, the trees arrive together and shift needs no hold padding between them
proc match_clock_latency {early_clock late_clock master_name limit} {
  set block [ord::get_db_block]
  set port [$block findBTerm $early_clock]
  set added 0
  while {1} {
    estimate_parasitics -placement
    set gap [expr {[register_mean_arrival $late_clock] - [register_mean_arrival $early_clock]}]
    if {$gap < $limit} {
      break
    }
    set root [[lindex [[$port getNet] getITerms] 0] getInst]
    lassign [$root getLocation] x y
    insert_clock_buffer [$port getNet] $master_name "${early_clock}_delay$added" $x $y
    incr added
  }
  global_connect
  puts [format "%s follows %s within %.3f ns after %d delay cells" $early_clock $late_clock $gap $added]
  return $added
}
