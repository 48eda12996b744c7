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

# nets of the clock trees that a cell drives: outputs of the tree's buffers and of the clock gates
proc clock_driver_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] || ![regexp {__(clkbuf|clkinv|sdlclkp|dlclkp)_} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend nets [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
      }
    }
  }
  return $nets
}

# Clock drivers sized for slew: the tree builder leaves some leaf buffers and clock gates whose
# register pins see more than the sign-off limit of clock-pin slew, and some upper buffers whose long
# nets pass the SDC's slew limit at the slow corner once routed. Each driver of a clock net whose
# slowest load is over its limit (sink_limit at register clock pins, node_limit at other pins) is
# sized up one step within its family, until no net is over or no larger size is left. Returns the
# count of changes and prints the nets left over. Placement estimates of clock wires read about half
# the routed slew on this block (0.31 against 0.69 ns, 0.13 against 0.23 ns), and global-route
# estimates within 10 % of sign-off, so the route stage calls this on its global routes.
proc size_clock_drivers {sink_limit node_limit rounds parasitics} {
  set db [ord::get_db]
  set changed 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics $parasitics
    set over {}
    foreach net [clock_driver_nets] {
      set worst_sink 0.0
      set worst_node 0.0
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {[get_property $pin is_register_clock]} {
          set worst_sink [expr {max($worst_sink, $slew)}]
        } else {
          set worst_node [expr {max($worst_node, $slew)}]
        }
      }
      if {$worst_sink > $sink_limit || $worst_node > $node_limit} {
        lappend over $net
      }
    }
    set resized 0
    foreach net [lsort -unique $over] {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_(\d+)$} $master -> family size]} {
        continue
      }
      set bigger ""
      foreach candidate {2 4 8 12 16} {
        if {$candidate > $size && [$db findMaster ${family}_$candidate] ne "NULL"} {
          set bigger ${family}_$candidate
          break
        }
      }
      if {$bigger ne ""} {
        replace_cell $cell $bigger
        incr resized
      }
    }
    incr changed $resized
    if {$resized == 0} {
      break
    }
  }
  foreach net [lsort -unique $over] {
    puts "clock net still over its slew limit: [get_full_name $net]"
  }
  return $changed
}

# The tree builder clusters sinks by distance alone, so some of its nets join a driver on one side of a
# macro row to a load on the other. Their wires go round the macro: on revision A such a net of 470 um
# between driver and load was routed with 1,172 um and 0.32 pF, and its far pins came to 0.504 ns of
# slew at ss. A load is across a macro when both L-shaped paths from its driver meet a macro. Each
# such load of a clock net is moved to the nearest net of the same tree level and clock root whose
# driver reaches it without crossing one, if that driver is nearer. Returns the count of loads moved.
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc segment_meets_macro {x0 y0 x1 y1 boxes} {
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  foreach box $boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$high_x > $box_x0 && $low_x < $box_x1 && $high_y > $box_y0 && $low_y < $box_y1} {
      return 1
    }
  }
  return 0
}

proc across_macro {x0 y0 x1 y1 boxes} {
  set first [expr {[segment_meets_macro $x0 $y0 $x1 $y0 $boxes] || [segment_meets_macro $x1 $y0 $x1 $y1 $boxes]}]
  set second [expr {[segment_meets_macro $x0 $y0 $x0 $y1 $boxes] || [segment_meets_macro $x0 $y1 $x1 $y1 $boxes]}]
  return [expr {$first && $second}]
}

# tree level and clock root of a net of the tree builder (clknet_LEVEL_..._ROOT), or {} for other nets
proc tree_net_level {name} {
  if {[regexp {^clknet_(\d+)_\d+(?:_\d+)*(?:__f_)?_(.+)$} $name -> level root]} {
    return [list $level $root]
  }
  return {}
}

proc reattach_across_macros {} {
  set block [ord::get_db_block]
  set boxes [macro_boxes]
  set drivers [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [tree_net_level [$net getName]] eq {}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend drivers [tree_net_level [$net getName]] [list $net [$iterm getInst]]
      }
    }
  }
  set moved 0
  dict for {key entries} $drivers {
    foreach entry $entries {
      lassign $entry net driver
      lassign [$driver getLocation] x0 y0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] x1 y1
        if {![across_macro $x0 $y0 $x1 $y1 $boxes]} {
          continue
        }
        set best {}
        set best_distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        foreach other $entries {
          lassign $other other_net other_driver
          if {$other_net eq $net} {
            continue
          }
          lassign [$other_driver getLocation] x2 y2
          set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
          if {$distance < $best_distance && ![across_macro $x2 $y2 $x1 $y1 $boxes]} {
            set best $other_net
            set best_distance $distance
          }
        }
        if {$best ne {}} {
          puts "clock load [[$iterm getInst] getName] moved from [$net getName] to [$best getName]"
          $iterm disconnect
          $iterm connect $best
          incr moved
        }
      }
    }
  }
  return $moved
}

# Useful skew for the pixel-domain reset synchronizer. The tree builder clocks it at a leaf like any
# register, about 6.0 ns after the clock pin at ss, while the decode-lane clock gates whose enables it
# feeds are clocked high in the tree, 2.3 to 3.3 ns after the pin: each reset branch to a clock gate
# enable loses that 3 ns of skew. On revision B's release build of a692541 the branch to lane 1 missed
# setup by 0.895 ns this way, while removal at the reset pins that the synchronizer drives held 0.27 ns
# at ff. Each register whose name matches pattern is moved onto a buffer of its own beside it, fed
# from the tree net whose driver's arrival (slow corner, placement parasitics) is about advance ns
# before the register's own clock arrival, nearest the register among such nets of the register's own
# tree, so that no clock gate stands between the clock pin and the register. Hold repair that
# follows pads the removal checks that the earlier launch cuts. Returns the count of registers moved.
# clock root of a net of the tree builder, leaf nets included, or {} for other nets
proc tree_net_root {name} {
  if {[regexp {^clknet_(?:leaf_\d+|\d+_\d+(?:_\d+)*(?:__f)?)_(.+)$} $name -> root]} {
    return $root
  }
  return {}
}

proc iterm_pin {iterm} {
  return [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc advance_register_clocks {pattern advance buffer_master} {
  set block [ord::get_db_block]
  set moved 0
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      error "advance_register_clocks: [$inst getName] has no connected clock pin"
    }
    set own_net [$clock_iterm getNet]
    # only nets of the register's own tree: a net below a clock gate stops while the gate is shut
    set own_root [tree_net_root [$own_net getName]]
    if {$own_root eq ""} {
      error "advance_register_clocks: [$inst getName] is not on a net of the tree builder"
    }
    set clock_pin [iterm_pin $clock_iterm]
    set arrival [get_property $clock_pin arrival_max_rise]
    # the new buffer's own delay at ss, about that of a clkbuf_4 with one load
    set target [expr {$arrival - $advance - 0.25}]
    lassign [$inst getLocation] x0 y0
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || $net eq $own_net || \
          [tree_net_root [$net getName]] ne $own_root} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set driver_arrival [get_property [iterm_pin $driver] arrival_max_rise]
      if {$driver_arrival eq "INF" || abs($driver_arrival - $target) > 0.3} {
        continue
      }
      lassign [[$driver getInst] getLocation] x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_arrival $driver_arrival
      }
    }
    if {$best eq ""} {
      error "advance_register_clocks: no tree net arrives within 0.3 ns of $target ns for [$inst getName]"
    }
    set name "early_clock$moved"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $clock_iterm disconnect
    $clock_iterm connect $net
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $net
    $buffer setLocation $x0 $y0
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts [format "register %s clocked from %s (driver at %.3f ns, %.0f um away), %.3f ns at its own leaf" \
      [$inst getName] [$best getName] $best_arrival [expr {$best_distance / double([$block getDbUnitsPerMicron])}] $arrival]
    incr moved
  }
  global_connect
  return $moved
}
