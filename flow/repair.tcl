# The timer keeps the logic constants that it first found, so case analysis can be neither lifted nor
# changed once it has run. The scan ports are therefore freed before the first timing and after every SDC,
# and the flow times them as switching in every mode. Repair then buffers the scan_en and scan_mode trees
# and buffer_ports takes the scan outputs, all of which sign-off checks.
proc free_scan_ports {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
}

proc read_constraints {file_name} {
  read_sdc $file_name
  free_scan_ports
  set_propagated_clock [all_clocks]
}

# Mode shift is read over mode func. The exceptions between the two clocks are taken back, because the
# tester runs both from one source in shift.
proc read_mode {mode} {
  if {$mode eq "shift"} {
    read_constraints $::env(SHIFT_SDC_FILE)
    unset_path_exceptions -from [get_clocks clk_pix] -to [get_clocks clk_map]
    unset_path_exceptions -from [get_clocks clk_map] -to [get_clocks clk_pix]
  } else {
    read_constraints $::env(SDC_FILE)
  }
}

# Hold in mode shift fails only where a clk_map register launches into a clk_pix one, because the
# clk_pix tree is about 3 ns later at the slow corner. Several of these endpoints also end critical clk_pix
# paths in mode func. Each failing path therefore gets a delay cell at the input pin nearest its endpoint
# that has room for it in mode func, in rounds. The cells are kept from later repair, which would size
# them away for setup.
proc pad_shift_hold {margin parasitics} {
  # a dlygate4sd3_1 adds about 1.2 ns at the slow corner
  set room 1.5
  set added {}
  for {set round 0} {$round < 8} {incr round} {
    read_mode shift
    set candidates {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      set pins {}
      foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input"} {
          set pins [linsert $pins 0 $pin]
        }
      }
      lappend candidates $pins
    }
    read_mode func
    if {[llength $candidates] == 0} {
      break
    }
    set chosen [dict create]
    foreach pins $candidates {
      foreach pin $pins {
        if {[get_property $pin slack_max] > $room} {
          dict set chosen [get_full_name $pin] 1
          break
        }
      }
    }
    if {[dict size $chosen] == 0} {
      break
    }
    foreach name [dict keys $chosen] {
      lappend added [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [get_pins $name] \
        -buffer_name shift_hold -net_name shift_hold_net]
    }
    estimate_parasitics $parasitics
  }
  foreach inst $added {
    set_dont_touch $inst
  }
  return [llength $added]
}

# A far load on an SRAM output can pass the pin's capacitance limit at sign-off while the flow's
# estimate stays under it. Such outputs get a buffer beside the pin.
proc buffer_macro_outputs {distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$distance * $dbu}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        continue
      }
      set far 0
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        lassign [[$load getInst] getLocation] load_x load_y
        if {abs($load_x - $pin_x) + abs($load_y - $pin_y) > $reach} {
          set far 1
        }
      }
      if {$far} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
          -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
          -buffer_name macro_out_buffer -net_name macro_out_net
        incr count
      }
    }
  }
  return $count
}

# The clock gate enables take the reset, so that the lanes are clocked while in reset, and repair hangs
# that input at the far end of the reset net's buffer chains, about 20 stages from the synchronizer.
# With global-route wires that path missed setup by up to 1.5 ns at the gates. Each enable's reset
# input is moved to a branch of its own from the reset driver, which repair then buffers as a short net.
proc tap_gate_enables {buffer_master inverter_master} {
  set block [ord::get_db_block]
  set taps 0
  foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} {
      continue
    }
    set gate_pin [get_pins "[$inst getName]/GATE"]
    set paths [find_timing_paths -to $gate_pin -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set root_net ""
    set inversions 0
    set target ""
    foreach point [lrange [get_property [lindex $paths 0] points] 1 end] {
      set pin [get_property $point pin]
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      set chain [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
      if {[get_property $pin direction] eq "output"} {
        if {$root_net eq "" && !$chain && ![get_property $cell is_sequential]} {
          set root_net [get_nets -of_objects $pin]
        } elseif {$root_net ne "" && [get_property $lib_cell is_inverter]} {
          incr inversions
        }
      } elseif {$root_net ne "" && !$chain} {
        set target $pin
        break
      }
    }
    if {$target eq "" || [get_nets -of_objects $target] eq $root_net} {
      continue
    }
    set master [expr {$inversions % 2 ? $inverter_master : $buffer_master}]
    set root_driver [sta::sta_to_db_inst [get_cells -of_objects [lindex [get_pins -of_objects $root_net -filter "direction==output"] 0]]]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $master] "gate_enable_tap$taps"]
    set net [odb::dbNet_create $block "gate_enable_tap${taps}_net"]
    set target_iterm [sta::sta_to_db_pin $target]
    $target_iterm disconnect
    $target_iterm connect $net
    foreach mterm [[$tap getMaster] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        [$tap findITerm [$mterm getName]] connect [sta::sta_to_db_net $root_net]
      } else {
        [$tap findITerm [$mterm getName]] connect $net
      }
    }
    $tap setLocation {*}[$root_driver getLocation]
    $tap setPlacementStatus PLACED
    incr taps
  }
  global_connect
  return $taps
}

# Each reset branch to a clock gate enable runs from the synchronizer under the logic column to a lane
# across a macro channel, up to about 2,300 um. Left to repair, it became a chain of 28 small buffers
# (9.6 ns) on revision B's detoured routes. It is built here as a line of equal repeaters at most
# spacing um apart on the straight line from driver to load. A spacing of 0 leaves the branches to repair.
proc buffer_enable_lines {master spacing} {
  if {$spacing <= 0} {
    return 0
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {![string match gate_enable_tap*_net [$net getName]]} {
      continue
    }
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    set drivers [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
    if {[llength $loads] != 1 || [llength $drivers] != 1} {
      continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $drivers]] getLocation] x0 y0
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $loads]] getLocation] x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set repeaters [expr {int(ceil($length / $spacing)) - 1}]
    set keep [list [get_cells -of_objects $drivers]]
    set load $loads
    for {set k $repeaters} {$k >= 1} {incr k -1} {
      set share [expr {$k / double($repeaters + 1)}]
      set buffer [insert_buffer -buffer_cell $master -load_pins $load \
        -location [list [expr {($x0 + $share * ($x1 - $x0)) / $dbu}] [expr {($y0 + $share * ($y1 - $y0)) / $dbu}]] \
        -buffer_name enable_line -net_name enable_line_net]
      lappend keep $buffer
      set load [get_pins [get_full_name $buffer]/A]
      incr count
    }
    # The line's cells are kept from later repair once the line stands. Its nets are not: where the
    # legalizer or a macro puts a detour into a segment, repair buffers it (on revision A segments of
    # up to 1,320 um of wire reached 0.82 ns of slew while their nets were kept too).
    foreach cell $keep {
      set_dont_touch $cell
    }
  }
  return $count
}

# Signal nets with pins on more than one cell or port that carry no wire. A rip-up round of the router
# can end with 0 violations and leave the nets that it took up without wires (15 nets in the slew patch
# trial of runs/revb_slew_patch.rst), so each routing stage counts them.
proc unrouted_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return $unrouted
}
