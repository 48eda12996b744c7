# Trim stage: the last mends of slew, load and register clock-pin slew on the ECO's routed layout.
# The route stage and the ECO judge the layout on the layout tool's extraction with the platform's
# pattern rules, which reads less wire than sign-off does: 12 % less slew on one pin, 40 % less
# capacitance on an SRAM output. This stage judges each round of its mends as sign-off does, in OpenROAD
# with the kit's rules for each corner (flow/trim_judge.tcl), and mends only the pins over
# TRIM_SLEW_MARGIN, TRIM_CAP_MARGIN or TRIM_CLOCK_MARGIN percent inside sign-off's limits: the SDC's
# slew limit, each pin's capacitance limit at the slow corner, and TRIM_CLOCK_PIN_SLEW (ns) at register
# clock pins at the typical corner. For each net over a target, the first of these that finds room:
#   - an antenna diode that stands far from the net's other loads goes beside the nearest of them, or
#     where no room is near, goes (the antenna stage puts a diode back where its check asks for one);
#   - an SRAM output whose one load is a buffer gets that buffer beside its pin, else a new one there;
#   - a driver that has a larger size in its family is sized up (a clock buffer to clkbuf_16, else to
#     clkbuf_8);
#   - a register clock pin over its target moves to the leaf net of its clock whose driver is nearest;
#   - a node of a clock tree gets a repeater on each branch, halfway to its load, so that each branch
#     gains the same stage, or where these find no room one repeater for its farther half of loads;
#   - a leaf net of a clock tree gets a second leaf driver, on the first one's input net, beside the
#     half of the loads that lies farther away;
#   - any other net whose farther loads lie beyond TRIM_REPEATER_DISTANCE gets a repeater for them,
#     halfway along the way and beside a macro edge where that point lies on a macro.
# A repeater takes a free stretch within TRIM_REPEATER_REACH um of its place where there is one.
# The rounds from TRIM_SKEW_ROUND on mend clock skew alone: where a clock's register arrivals at the
# slow corner spread wider than TRIM_SKEW_PCT percent of its period (the project's clock check), the
# drivers of the leaf nets whose registers come earliest go one size down in each such round.
# The first round adds no stage to a clock tree (no repeater or second leaf driver), so that its other
# mends are kept even where a new clock stage would cost hold.
# Every other cell stays where it is, or moves by a few sites along its row, or a few to a free stretch
# near it: a changed cell takes the place near it that costs least, a free stretch of a row or room made
# by pushing neighbours apart within their row, and a mend that finds no room within TRIM_PLACE_REACH
# is not made. Only the nets of the cells that moved are routed anew. Up to TRIM_ROUNDS rounds, each
# judged afresh. A round that leaves more pins over sign-off's limits than it found, any routing
# violation, more failing setup or hold ends than the ECO's layout had, or a clock skew wider by more than
# TRIM_SKEW_ALLOWANCE ns (in a skew round, not narrower), is not kept, and the
# stage's layout is that of the last round kept (the ECO's, where none was).
# In: RUN_DIR, STAGE_DIR, MACRO_VIEWS, SDC_FILE, SHIFT_SDC_FILE, OPENROAD, TRIM_LEF_FILES, and the
# settings named above.
set flow_dir [file dirname [info script]]
set input_db $::env(RUN_DIR)/eco/demura.odb

set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set_thread_count $::env(PNR_THREADS)
read_db $input_db
# one corner for the edits; the judgement reads all three
read_liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $::env(MACRO_VIEWS)/*.lib]] {
  read_liberty $lib
}
source $flow_dir/fill.tcl
source $flow_dir/droute.tcl
source $flow_dir/repair.tcl
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the rounds of rip-up (flow/droute.tcl) take the stage's own time limit
set ::env(DROUTE_TIME_LIMIT) $::env(TRIM_DROUTE_TIME_LIMIT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slew_limit $::env(SDC_SLEW_LIMIT)
set slew_target [expr {$slew_limit * (1 - $::env(TRIM_SLEW_MARGIN) / 100.0)}]
set cap_share [expr {1 - $::env(TRIM_CAP_MARGIN) / 100.0}]
set clock_pin_limit $::env(TRIM_CLOCK_PIN_SLEW)
set clock_pin_target [expr {$clock_pin_limit * (1 - $::env(TRIM_CLOCK_MARGIN) / 100.0)}]

# Judgement of the layout as it stands, written as STAGE_DIR/NAME.def: extraction of each corner, then
# slew and load in one session and setup and hold in each mode, each OpenROAD session in a process of
# its own, side by side.
proc judge {name} {
  set dir $::env(STAGE_DIR)/$name
  file mkdir $dir
  write_def $dir/demura.def.new
  # A judgement of the same DEF by the same script and targets, left by an earlier run of the stage in the
  # same folder, stands.
  set hash "[lindex [exec sha256sum $dir/demura.def.new] 0] [lindex [exec sha256sum $::flow_dir/trim_judge.tcl] 0]\
    $::slew_target $::cap_share $::clock_pin_limit $::clock_pin_target"
  if {[file exists $dir/judged.sha256] && [file exists $dir/demura.def]} {
    set handle [open $dir/judged.sha256]
    set judged_hash [string trim [read $handle]]
    close $handle
    if {$judged_hash eq $hash && [lindex [exec sha256sum $dir/demura.def] 0] eq [lindex $hash 0]} {
      file delete $dir/demura.def.new
      return [read_judgement $dir]
    }
  }
  file delete -force $dir/judged.sha256 {*}[glob -nocomplain $dir/*.tcl $dir/*.status]
  file rename -force $dir/demura.def.new $dir/demura.def
  set common [list JUDGE_DEF=$dir/demura.def JUDGE_DIR=$dir JUDGE_LEFS=$::env(TRIM_LEF_FILES) \
    MACRO_VIEWS=$::env(MACRO_VIEWS) SDC_SLEW_LIMIT=$::slew_limit TRIM_SLEW_TARGET=$::slew_target \
    TRIM_CAP_SHARE=$::cap_share ECO_MACRO_CAP_LIMIT=$::env(ECO_MACRO_CAP_LIMIT) \
    TRIM_CLOCK_PIN_SLEW=$::clock_pin_limit TRIM_CLOCK_PIN_TARGET=$::clock_pin_target \
    TRIM_EARLY_SINKS=$::env(TRIM_EARLY_SINKS)]
  set openroad [list $::env(OPENROAD) -no_splash -no_init -exit]
  set script $::flow_dir/trim_judge.tcl
  set runs {}
  foreach corner {slow typ fast} {
    lappend runs [list extract_$corner JUDGE_STEP=extract JUDGE_CORNER=$corner]
  }
  set step1 $runs
  set runs [list [list limits JUDGE_STEP=report JUDGE_SDC=$::env(SDC_FILE)]]
  foreach {mode sdc} [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] {
    foreach corner {slow fast} {
      lappend runs [list timing_${mode}_$corner JUDGE_STEP=timing JUDGE_MODE=$mode JUDGE_CORNER=$corner JUDGE_SDC=$sdc]
    }
  }
  # one shell script: each group side by side, each process's exit status kept beside its log
  set quote {apply {{text} {return "'[string map {' '\''} $text]'"}}}
  set lines {}
  foreach group [list $step1 $runs] {
    foreach run $group {
      set name [lindex $run 0]
      set words [lmap word [concat env $common [lrange $run 1 end] $openroad -threads 2 $script] {{*}$quote $word}]
      lappend lines "( [join $words] > [{*}$quote $dir/$name.log] 2>&1; echo \$? > [{*}$quote $dir/$name.status] ) &"
    }
    lappend lines wait
  }
  set handle [open $dir/judge.sh w]
  puts $handle [join $lines "\n"]
  close $handle
  exec sh $dir/judge.sh
  foreach run [concat $step1 $runs] {
    set name [lindex $run 0]
    set status none
    if {[file exists $dir/$name.status]} {
      set handle [open $dir/$name.status]
      set status [string trim [read $handle]]
      close $handle
    }
    if {$status ne "0"} {
      error "judgement: $name ended with status $status ($dir/$name.log)"
    }
  }
  set handle [open $dir/judged.sha256 w]
  puts $handle $hash
  close $handle
  return [read_judgement $dir]
}

proc read_judgement {dir} {
  global judged
  array unset judged
  foreach file [concat [list $dir/limits.tcl] [lmap pair {func_slow func_fast shift_slow shift_fast} {set pair $dir/$pair.tcl}]] {
    if {![file exists $file]} {
      error "judgement: $file was not written (see the logs in $dir)"
    }
    source $file
  }
  set figures $judged(limits)
  dict set figures ends [list {*}$judged(func,max) {*}$judged(func,min) {*}$judged(shift,max) {*}$judged(shift,min)]
  return $figures
}

proc db_inst_of_pin {name} {
  return [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
}

proc pin_location {name} {
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property [get_property $pin liberty_port] name]]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The next size of a cell's family, or for a clock buffer clkbuf_16; "" where it is the largest.
proc larger_master {master clock} {
  if {$clock && [string match sky130_fd_sc_hd__clkbuf_* $master]} {
    return [expr {$master eq "sky130_fd_sc_hd__clkbuf_16" ? "" : "sky130_fd_sc_hd__clkbuf_16"}]
  }
  if {![regexp {^(.*)_(\d+)$} $master -> family size]} {
    return ""
  }
  foreach candidate {1 2 4 6 8 12 16} {
    if {$candidate > $size && [[ord::get_db] findMaster ${family}_$candidate] ne "NULL"} {
      return ${family}_$candidate
    }
  }
  return ""
}

# Halfway between driver and loads, or where that point lies on a macro, beside the macro edge that
# makes the shorter way round, since met1 to met4 are blocked over the macros (as in the ECO).
proc trim_repeater_site {x0 y0 x1 y1} {
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set clearance [expr {10 * $::dbu}]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set west [expr {[$box xMin] - $clearance}]
      set east [expr {[$box xMax] + $clearance}]
      set x [expr {abs($x0 - $west) + abs($x1 - $west) <= abs($x0 - $east) + abs($x1 - $east) ? $west : $east}]
    }
  }
  return [list $x $y]
}

# One round of mends for the pins of a judgement. Returns the instances changed or added, each with the
# line that the stage's report gives it.
proc mend_round {figures round} {
  # nets to mend, each with its kind
  set nets [dict create]
  foreach kind {slew_target capacitance_target clock_pins_target} {
    foreach entry [dict get $figures $kind] {
      # ports are the top's to drive
      if {![string match */* [lindex $entry 0]]} {
        continue
      }
      set pin [get_pins [lindex $entry 0]]
      set net [get_full_name [get_nets -of_objects $pin]]
      dict lappend nets $net [list $kind {*}$entry]
    }
  }
  set changes {}
  set index 0
  set db [ord::get_db]
  if {$round >= $::env(TRIM_SKEW_ROUND)} {
    set nets [dict create]
  }
  dict for {net_name entries} $nets {
    set net [get_nets $net_name]
    set db_net [sta::sta_to_db_net $net]
    set driver_pins [get_pins -quiet -of_objects $net -filter "direction == output"]
    set what [join [lsort -unique [lmap entry $entries {lindex $entry 0}]] ,]
    if {[llength $driver_pins] != 1} {
      lappend changes [list "" "net $net_name ($what): [llength $driver_pins] drivers, left"]
      continue
    }
    set driver [get_cells -of_objects $driver_pins]
    set driver_inst [sta::sta_to_db_inst $driver]
    set master [get_property $driver ref_name]
    set clock [expr {[$db_net getSigType] eq "CLOCK"}]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set name trim${round}_$index
    incr index
    lassign [$driver_inst getLocation] driver_x driver_y
    # the options, in order, each as {kind master x y}; the first with room is taken
    set options {}
    # antenna diodes that stand far from the net's other loads go beside the nearest of them
    set diode_move ""
    foreach load $loads {
      set load_inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
      if {![string match sky130_fd_sc_hd__diode_* [[$load_inst getMaster] getName]]} {
        continue
      }
      lassign [$load_inst getLocation] diode_x diode_y
      set nearest ""
      foreach other $loads {
        set other_inst [sta::sta_to_db_inst [get_cells -of_objects $other]]
        if {[string match sky130_fd_sc_hd__diode_* [[$other_inst getMaster] getName]]} {
          continue
        }
        lassign [pin_location [get_full_name $other]] x y
        set distance [expr {abs($x - $diode_x) + abs($y - $diode_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $x $y]
        }
      }
      if {$nearest ne "" && [lindex $nearest 0] > $::env(TRIM_REPEATER_DISTANCE) * $::dbu} {
        set diode_move $load_inst
        lappend options [list diode [[$load_inst getMaster] getName] [lindex $nearest 1] [lindex $nearest 2]]
        # where no room is near, the diode goes, and the antenna stage puts one back where its
        # checker finds the net over a ratio
        lappend options [list drop_diode "" 0 0]
        break
      }
    }
    if {[[$driver_inst getMaster] isBlock]} {
      lassign [pin_location [get_full_name $driver_pins]] x y
      set buffer_inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]]
      if {[llength $loads] == 1 && ![$buffer_inst isDoNotTouch] && [[$buffer_inst getMaster] getName] in \
          {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8}} {
        lappend options [list move [[$buffer_inst getMaster] getName] $x $y]
      }
      lappend options [list macro_buffer sky130_fd_sc_hd__buf_4 $x $y]
    } elseif {[$driver_inst isDoNotTouch]} {
      lappend changes [list "" "net $net_name ($what): driver [get_full_name $driver] is dont_touch, left"]
      continue
    } else {
      # register clock pins over their target move to the leaf net of the same clock whose driver is
      # nearest to them, where that driver is nearer than their own by TRIM_REPEATER_DISTANCE / 5
      if {$clock && [string match *clock_pins_target* $what] && [regexp {^clknet_leaf_\d+_(.+)$} $net_name -> root]} {
        set moves {}
        foreach entry $entries {
          if {[lindex $entry 0] ne "clock_pins_target"} {
            continue
          }
          lassign [pin_location [lindex $entry 1]] pin_x pin_y
          set own [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
          set best ""
          foreach other [$::block getNets] {
            set other_name [$other getName]
            if {$other_name eq $net_name || ![regexp {^clknet_leaf_\d+_(.+)$} $other_name -> other_root] || \
                $other_root ne $root} {
              continue
            }
            foreach iterm [$other getITerms] {
              if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] ox oy
                set distance [expr {abs($pin_x - $ox) + abs($pin_y - $oy)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                  set best [list $distance $other_name [$iterm getInst]]
                }
              }
            }
          }
          if {$best ne "" && [lindex $best 0] < $own - $::env(TRIM_REPEATER_DISTANCE) * $::dbu / 5} {
            lappend moves [list [lindex $entry 1] {*}[lrange $best 1 2]]
          }
        }
        if {[llength $moves]} {
          lappend options [list reattach "" $moves 0]
        }
      }
      set larger [larger_master $master $clock]
      if {$larger ne ""} {
        lappend options [list resize $larger $driver_x $driver_y]
      }
      # a clock buffer below clkbuf_8 that finds no room as a clkbuf_16 may as a clkbuf_8
      if {$clock && $larger eq "sky130_fd_sc_hd__clkbuf_16" && $master in {sky130_fd_sc_hd__clkbuf_1 \
          sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}} {
        lappend options [list resize sky130_fd_sc_hd__clkbuf_8 $driver_x $driver_y]
      }
      # the farther half of the loads, split along the axis of their larger spread
      set placed {}
      foreach load $loads {
        lassign [pin_location [get_full_name $load]] x y
        lappend placed [list [get_full_name $load] $x $y]
      }
      set xs [lmap load $placed {lindex $load 1}]
      set ys [lmap load $placed {lindex $load 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lsort -integer -index $axis $placed]
      set half [expr {[llength $sorted] / 2}]
      set far ""
      foreach group [expr {$half ? [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] : [list $sorted]}] {
        set group_x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        set group_y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
        set distance [expr {abs($group_x - $driver_x) + abs($group_y - $driver_y)}]
        if {$far eq "" || $distance > $far_distance} {
          lassign [list $group $group_x $group_y $distance] far center_x center_y far_distance
        }
      }
      # a node of a clock tree (no register among its loads) gets a repeater for each load, so that
      # every branch below it gains the same stage
      set node [expr {$clock}]
      foreach load $loads {
        if {[get_property $load is_register_clock] || [[[sta::sta_to_db_inst [get_cells -of_objects $load]] getMaster] isBlock]} {
          set node 0
        }
      }
      if {$node && ![string match *clock_pins_target* $what]} {
        set each {}
        foreach load $placed {
          lassign [trim_repeater_site $driver_x $driver_y [lindex $load 1] [lindex $load 2]] site_x site_y
          lappend each [list [lindex $load 0] [expr {round($site_x)}] [expr {round($site_y)}]]
        }
        lappend options [list branches sky130_fd_sc_hd__clkbuf_16 $each]
        # where the branches find no room, one repeater for the farther half
        lassign [trim_repeater_site $driver_x $driver_y $center_x $center_y] site_x site_y
        lappend options [list repeater sky130_fd_sc_hd__clkbuf_16 [expr {round($site_x)}] [expr {round($site_y)}]]
      } elseif {$clock && [string match *clock_pins_target* $what] && [llength $placed] > 1} {
        # a second leaf driver, on the leaf driver's own input net, beside the farther loads
        lappend options [list clone $master $center_x $center_y]
      } elseif {abs($center_x - $driver_x) + abs($center_y - $driver_y) > $::env(TRIM_REPEATER_DISTANCE) * $::dbu} {
        # a repeater only where the farther loads lie far enough for a wire to matter
        lassign [trim_repeater_site $driver_x $driver_y $center_x $center_y] site_x site_y
        lappend options [list repeater [expr {$clock ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_8"}] \
          [expr {round($site_x)}] [expr {round($site_y)}]]
      }
    }
    foreach option $options {
      lassign $option kind option_master x y
      set db_master [$db findMaster $option_master]
      # The first round leaves the clock trees' structure alone, so that its other mends are kept even
      # where new clock stages cost hold.
      if {$round == 1 && $clock && $kind in {branches clone repeater}} {
        lappend changes [list "" "net $net_name ($what): $kind left for the next round"]
        continue
      }
      if {$kind eq "drop_diode"} {
        set diode_name [$diode_move getName]
        occupancy_remove $diode_move
        lappend ::dropped_nets [[$diode_move findITerm DIODE] getNet]
        odb::dbInst_destroy $diode_move
        lappend changes [list "" "net $net_name ($what): antenna diode $diode_name taken off, since no room is near the net's loads"]
        break
      }
      if {$kind eq "reattach"} {
        foreach move $x {
          lassign $move pin_name other_name other_driver
          set pin_inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
          disconnect_pin $net_name [get_pins $pin_name]
          connect_pin $other_name [get_pins $pin_name]
          lappend changes [list $pin_inst "net $net_name ($what): $pin_name moved to leaf net $other_name"]
          lappend changes [list $other_driver "net $other_name: takes $pin_name"]
        }
        lappend changes [list $driver_inst "net $net_name: gives up [llength $x] register clock pins"]
        break
      }
      if {$kind eq "branches"} {
        # every branch's repeater must find room, or none is put in
        set choices {}
        foreach branch $x {
          lassign $branch load_name site_x site_y
          set choice [find_place $db_master $site_x $site_y $::env(TRIM_REPEATER_REACH)]
          if {$choice eq ""} {
            break
          }
          lappend choices [list $load_name $choice]
          # the place is held while the next branch looks for its own
          lassign $choice - cx cy
          set held [expr {[dict exists $::cells $cy] ? [dict get $::cells $cy] : {}}]
          lappend held [list $cx [expr {$cx + [$db_master getWidth]}] "" 0]
          dict set ::cells $cy [lsort -integer -index 0 $held]
        }
        # the held places are given back, and taken again as each repeater is placed
        foreach entry $choices {
          lassign [lindex $entry 1] - cx cy
          set row [dict get $::cells $cy]
          set at [lsearch -exact $row [list $cx [expr {$cx + [$db_master getWidth]}] "" 0]]
          dict set ::cells $cy [lreplace $row $at $at]
        }
        if {[llength $choices] < [llength $x]} {
          lappend changes [list "" "net $net_name ($what): no room within $::env(TRIM_PLACE_REACH) um for a repeater on each of its [llength $x] branches"]
          continue
        }
        set count 0
        foreach entry $choices {
          lassign $entry load_name choice
          # worked out again on the occupancy as it now stands
          set choice [find_place $db_master {*}[lrange [lindex $x $count] 1 2] $::env(TRIM_REPEATER_REACH)]
          if {$choice eq ""} {
            lappend changes [list "" "net $net_name ($what): branch to $load_name found no room once the others stood"]
            incr count
            continue
          }
          set site [list [expr {double([lindex $choice 1]) / $::dbu}] [expr {double([lindex $choice 2]) / $::dbu}]]
          set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $option_master -load_pins [get_pins $load_name] \
            -location $site -buffer_name ${name}_$count -net_name ${name}_${count}_net]]
          [[$inst findITerm X] getNet] setSigType CLOCK
          commit_place $inst $choice
          lappend changes [list $inst "net $net_name ($what): branch to $load_name through a repeater [$inst getName]"]
          incr count
        }
        break
      }
      if {$kind eq "resize"} {
        occupancy_remove $driver_inst
      } elseif {$kind eq "move"} {
        occupancy_remove $buffer_inst
      } elseif {$kind eq "diode"} {
        occupancy_remove $diode_move
      }
      set choice [find_place $db_master [expr {round($x)}] [expr {round($y)}] \
        [expr {$kind eq "repeater" ? $::env(TRIM_REPEATER_REACH) : ""}]]
      if {$choice eq ""} {
        if {$kind eq "resize"} {
          occupancy_add $driver_inst
        } elseif {$kind eq "move"} {
          occupancy_add $buffer_inst
        } elseif {$kind eq "diode"} {
          occupancy_add $diode_move
        }
        lappend changes [list "" "net $net_name ($what): no room within $::env(TRIM_PLACE_REACH) um for $kind ($option_master)"]
        continue
      }
      set site [list [expr {double([lindex $choice 1]) / $::dbu}] [expr {double([lindex $choice 2]) / $::dbu}]]
      switch $kind {
        move {
          set inst $buffer_inst
          set line "its buffer [$inst getName] moved beside SRAM output [get_full_name $driver_pins]"
        }
        diode {
          set inst $diode_move
          set line "antenna diode [$inst getName] moved beside the load nearest to it"
        }
        macro_buffer {
          set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $option_master -load_pins $loads -location $site \
            -buffer_name $name -net_name ${name}_net]]
          set line "SRAM output [get_full_name $driver_pins] buffered by [$inst getName]"
        }
        resize {
          replace_cell $driver $option_master
          set inst $driver_inst
          set line "[get_full_name $driver] $master to $option_master"
        }
        clone {
          set input_net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
          make_instance $name $option_master
          make_net ${name}_net
          connect_pin [get_full_name $input_net] $name/A
          connect_pin ${name}_net $name/X
          foreach load $far {
            disconnect_pin $net_name [lindex $load 0]
            connect_pin ${name}_net [lindex $load 0]
          }
          [$::block findNet ${name}_net] setSigType CLOCK
          set inst [$::block findInst $name]
          set line "[llength $far] of [llength $placed] loads to a second leaf driver $name"
        }
        repeater {
          set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $option_master \
            -load_pins [lmap load $far {get_pins [lindex $load 0]}] -location $site -buffer_name $name -net_name ${name}_net]]
          if {$clock} {
            [[$inst findITerm X] getNet] setSigType CLOCK
          }
          set line "[llength $far] of [llength $placed] loads to a repeater [$inst getName]"
        }
      }
      commit_place $inst $choice
      lappend changes [list $inst "net $net_name ($what): $line"]
      break
    }
  }
  # skew, in the skew rounds alone: the driver of each leaf net whose earliest register lies more than
  # TRIM_SKEW_PCT percent of its clock's period before the clock's latest register goes one size down,
  # which needs no room; its pins' slew is judged with the rest
  if {$round >= $::env(TRIM_SKEW_ROUND)} {
    dict for {clock entry} [dict get $figures arrivals] {
      lassign $entry period latest leaves
      set bound [expr {$latest - $period * $::env(TRIM_SKEW_PCT) / 100.0}]
      dict for {leaf early} $leaves {
        if {$early >= $bound || [dict exists $nets $leaf]} {
          continue
        }
        set db_net [$::block findNet $leaf]
        if {$db_net eq "NULL"} {
          continue
        }
        set driver_inst ""
        foreach iterm [$db_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver_inst [$iterm getInst]
          }
        }
        if {$driver_inst eq "" || [$driver_inst isDoNotTouch]} {
          continue
        }
        set master [[$driver_inst getMaster] getName]
        set sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 \
          sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
        if {![dict exists $sizes $master]} {
          continue
        }
        set smaller [dict get $sizes $master]
        replace_cell [get_cells [$driver_inst getName]] $smaller
        lappend changes [list $driver_inst [format "net %s (skew): earliest register %.3f ns, %.3f ns before %s's latest;\
          [$driver_inst getName] %s to %s" $leaf $early [expr {$latest - $early}] $clock $master $smaller]]
      }
    }
  }
  return $changes
}

# Placement of the changed cells. The legalizer, given the changed cells alone in channels without a
# free site near them, swapped them round among their own old places, up to 1,300 um from where they
# were meant to be; so the stage places them itself. Each row holds its cells as intervals; fill and
# decap cells count as free, taps, blockages and cells that are not PLACED as fixed. A kit cell that
# breaks npc.2 beside its neighbour (conb_1, and2_0) keeps one site free on each side.
proc is_fill {inst} {
  return [expr {[string match FILLER_* [$inst getName]] && [regexp {__(decap|fill)_\d+$} [[$inst getMaster] getName]]}]
}

proc cell_pad {inst} {
  return [expr {[[$inst getMaster] getName] in {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} ? $::site_width : 0}]
}

# ::rows: row y -> list of pieces {x0 x1 orient}; ::cells: row y -> list of {x0 x1 name movable}, padding
# included, sorted by x0
proc build_occupancy {skip} {
  set ::rows [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set ::site_width [[$row getSite] getWidth]
    set ::row_height [[$row getSite] getHeight]
  }
  set ::cells [dict create]
  foreach inst [$::block getInsts] {
    if {[is_fill $inst] || [[$inst getMaster] isBlock] || [lsearch -exact $skip $inst] >= 0} {
      continue
    }
    set box [$inst getBBox]
    set pad [cell_pad $inst]
    set movable [expr {[$inst getPlacementStatus] eq "PLACED" && ![string match TAP_* [$inst getName]]}]
    dict lappend ::cells [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}] [$inst getName] $movable]
  }
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    foreach y [dict keys $::rows] {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend ::cells $y [list [$box xMin] [$box xMax] "" 0]
      }
    }
  }
  foreach y [dict keys $::cells] {
    dict set ::cells $y [lsort -integer -index 0 [dict get $::cells $y]]
  }
}

proc snap_site {x x0} {
  return [expr {$x0 + round(double($x - $x0) / $::site_width) * $::site_width}]
}

# Room for a cell of the given width (padding included) at site x of row y, made by pushing the cells
# on each side outwards along the row; a pushed cell that meets a fixed one goes on past it. Returns
# {cost x orient moves} with moves a list of {name new_x0}, or "" where the row has no room within
# TRIM_PUSH_CELLS pushed cells. The cost is the sum of the distances moved, in dbu.
proc push_room {y x width {skip {}}} {
  if {![dict exists $::rows $y]} {
    return ""
  }
  set piece ""
  foreach candidate [dict get $::rows $y] {
    if {$x >= [lindex $candidate 0] && $x + $width <= [lindex $candidate 1]} {
      set piece $candidate
    }
  }
  if {$piece eq ""} {
    return ""
  }
  lassign $piece row_x0 row_x1 orient
  set cells {}
  foreach cell [expr {[dict exists $::cells $y] ? [dict get $::cells $y] : {}}] {
    if {[lindex $cell 2] ni $skip} {
      lappend cells $cell
    }
  }
  set fixed [lsearch -all -inline -index 3 $cells 0]
  set middle [expr {$x + $width / 2.0}]
  set left {}
  set right {}
  foreach cell $cells {
    lassign $cell a b name movable
    if {!$movable} {
      # a fixed cell in the way of the new one itself
      if {$b > $x && $a < $x + $width} {
        return ""
      }
      continue
    }
    if {($a + $b) / 2.0 < $middle} {
      lappend left $cell
    } else {
      lappend right $cell
    }
  }
  set moves {}
  set cost 0
  # rightwards
  set cursor [expr {$x + $width}]
  foreach cell $right {
    lassign $cell a b name
    if {$a >= $cursor} {
      break
    }
    set new_a $cursor
    foreach wall $fixed {
      lassign $wall wa wb
      if {$wb > $new_a && $wa < $new_a + ($b - $a)} {
        set new_a [expr {$row_x0 + (($wb - $row_x0 + $::site_width - 1) / $::site_width) * $::site_width}]
      }
    }
    set cursor [expr {$new_a + ($b - $a)}]
    if {$cursor > $row_x1} {
      return ""
    }
    lappend moves [list $name [expr {$new_a - $a}]]
    incr cost [expr {$new_a - $a}]
  }
  # leftwards
  set cursor $x
  foreach cell [lreverse $left] {
    lassign $cell a b name
    if {$b <= $cursor} {
      break
    }
    set new_b $cursor
    foreach wall [lreverse $fixed] {
      lassign $wall wa wb
      if {$wa < $new_b && $wb > $new_b - ($b - $a)} {
        set new_b [expr {$row_x0 + (($wa - $row_x0) / $::site_width) * $::site_width}]
      }
    }
    set cursor [expr {$new_b - ($b - $a)}]
    if {$cursor < $row_x0} {
      return ""
    }
    lappend moves [list $name [expr {$new_b - $b}]]
    incr cost [expr {$b - $new_b}]
  }
  if {[llength $moves] > $::env(TRIM_PUSH_CELLS)} {
    return ""
  }
  return [list $cost $x $orient $moves]
}

# Room in a row that has none within reach of a push: up to TRIM_RELOCATE_CELLS of the movable cells
# within TRIM_RELOCATE_REACH um of the site go, one at a time, to the free stretch nearest to each
# (the nearest first, and none farther than TRIM_RELOCATE_DISTANCE um), until a push succeeds. Returns {cost x orient moves relocations}, relocations a
# list of {name x y orient}, or "".
proc make_room {y x width} {
  set push [push_room $y $x $width]
  if {$push ne ""} {
    return [concat $push [list {}]]
  }
  set reach [expr {$::env(TRIM_RELOCATE_REACH) * $::dbu}]
  set relocated {}
  set relocations {}
  # a relocated cell leaves the row, since the push is worked out without it
  set whole_row [list "" 0 $y "" -1000000000 1000000000]
  set extra 0
  for {set count 0} {$count < $::env(TRIM_RELOCATE_CELLS)} {incr count} {
    set best ""
    foreach cell [expr {[dict exists $::cells $y] ? [dict get $::cells $y] : {}}] {
      lassign $cell a b name movable
      if {!$movable || $name in $relocated || $b < $x - $reach || $a > $x + $width + $reach} {
        continue
      }
      set inst [$::block findInst $name]
      set pad [cell_pad $inst]
      set free [free_room [expr {$b - $a}] $a $y [concat $relocations [list $whole_row]] $::env(TRIM_RELOCATE_DISTANCE)]
      if {$free ne "" && [lindex $free 0] <= $::env(TRIM_RELOCATE_DISTANCE) * $::dbu && \
          ($best eq "" || [lindex $free 0] < [lindex $best 0])} {
        lassign $free cost site_x site_y orient
        set best [list $cost $name [expr {$site_x + $pad}] $site_y $orient [expr {$b - $a}] $site_x]
      }
    }
    if {$best eq ""} {
      return ""
    }
    lassign $best cost name new_x new_y orient cell_width site_x
    lappend relocated $name
    lappend relocations [list $name $new_x $new_y $orient $site_x [expr {$site_x + $cell_width}]]
    incr extra [expr {3 * $cost}]
    set push [push_room $y $x $width $relocated]
    if {$push ne ""} {
      lassign $push cost site orient moves
      return [list [expr {$cost + $extra}] $site $orient $moves $relocations]
    }
  }
  return ""
}

# the free stretch nearest to (x, y) for a cell of the given width, as {cost x y orient}, cost in dbu
proc free_room {width x y {reserved {}} {limit_um ""}} {
  set limit [expr {($limit_um eq "" ? $::env(TRIM_PLACE_REACH) : $limit_um) * $::dbu}]
  set best ""
  foreach row_y [lsort -command [list apply {{y0 a b} {expr {abs($a - $y0) - abs($b - $y0)}}} $y] [dict keys $::rows]] {
    set dy [expr {abs($row_y - $y)}]
    if {($best ne "" && $dy >= [lindex $best 0]) || $dy > $limit} {
      break
    }
    set cells [expr {[dict exists $::cells $row_y] ? [dict get $::cells $row_y] : {}}]
    foreach entry $reserved {
      if {[lindex $entry 2] == $row_y} {
        lappend cells [list [lindex $entry 4] [lindex $entry 5] "" 0]
        set cells [lsort -integer -index 0 $cells]
      }
    }
    foreach piece [dict get $::rows $row_y] {
      lassign $piece row_x0 row_x1 orient
      set free_from $row_x0
      foreach cell [concat $cells [list [list $row_x1 $row_x1 "" 0]]] {
        lassign $cell a b
        if {$b <= $free_from && $a < $row_x1} {
          continue
        }
        set gap_end [expr {min($a, $row_x1)}]
        set first [expr {$row_x0 + (($free_from - $row_x0 + $::site_width - 1) / $::site_width) * $::site_width}]
        set last [expr {$row_x0 + (($gap_end - $width - $row_x0) / $::site_width) * $::site_width}]
        if {$last >= $first} {
          set site_x [expr {min(max([snap_site $x $row_x0], $first), $last)}]
          set cost [expr {abs($site_x - $x) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $site_x $row_y $orient]
          }
        }
        set free_from [expr {max($free_from, $b)}]
        if {$free_from >= $row_x1} {
          break
        }
      }
    }
  }
  return $best
}

# The place for a cell of the given master, wanted at (x, y) (its origin, dbu), where it costs least:
# a free stretch (each um that the cell lands from where it is wanted counts three times, since its own
# nets grow) or room made in one of the TRIM_PUSH_ROWS rows nearest to it (each um that a neighbour is
# pushed counts once, and a relocated neighbour three times its way). Neither the cell nor a relocated
# neighbour lands farther than TRIM_PLACE_REACH and TRIM_RELOCATE_DISTANCE um away. Returns {cost x y orient moves relocations}
# for the cell's origin, or "" where there is no such place.
proc find_place {master x y {free_reach_um ""}} {
  set reach [expr {$::env(TRIM_PLACE_REACH) * $::dbu}]
  set pad [expr {[$master getName] in {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} ? $::site_width : 0}]
  set width [expr {[$master getWidth] + 2 * $pad}]
  set want_x [expr {$x - $pad}]
  set choice ""
  # A repeater may go farther, to a free stretch within free_reach_um, before it makes room in a packed
  # channel, whose routing its pushes crowd further.
  if {$free_reach_um ne ""} {
    set free [free_room $width $want_x $y {} $free_reach_um]
    if {$free ne "" && [lindex $free 0] <= $free_reach_um * $::dbu} {
      lassign $free cost site_x site_y orient
      return [list [expr {3 * $cost}] [expr {$site_x + $pad}] $site_y $orient {} {}]
    }
  }
  set free [free_room $width $want_x $y]
  if {$free ne "" && [lindex $free 0] <= $reach} {
    lassign $free cost site_x site_y orient
    set choice [list [expr {3 * $cost}] $site_x $site_y $orient {} {}]
  }
  # room made in the nearest rows, at the wanted x clamped into each row piece, or just beside a fixed
  # cell (a tap) that the cell would cover there
  set near_rows [lrange [lsort -command [list apply {{y0 a b} {expr {abs($a - $y0) - abs($b - $y0)}}} $y] \
    [dict keys $::rows]] 0 [expr {$::env(TRIM_PUSH_ROWS) - 1}]]
  foreach row_y $near_rows {
    set cells [expr {[dict exists $::cells $row_y] ? [dict get $::cells $row_y] : {}}]
    foreach piece [dict get $::rows $row_y] {
      lassign $piece piece_x0 piece_x1
      if {$piece_x1 - $piece_x0 < $width} {
        continue
      }
      set base [snap_site [expr {min(max($want_x, $piece_x0), $piece_x1 - $width)}] $piece_x0]
      if {abs($base - $want_x) + abs($row_y - $y) > $reach} {
        continue
      }
      set candidates [list $base]
      foreach cell $cells {
        lassign $cell a b - movable
        if {!$movable && $b > $base - $width && $a < $base + 2 * $width} {
          lappend candidates [expr {$piece_x0 + (($a - $width - $piece_x0) / $::site_width) * $::site_width}]
          lappend candidates [expr {$piece_x0 + (($b - $piece_x0 + $::site_width - 1) / $::site_width) * $::site_width}]
        }
      }
      foreach site_x [lsort -unique -integer $candidates] {
        if {$site_x < $piece_x0 || $site_x + $width > $piece_x1} {
          continue
        }
        set push [make_room $row_y $site_x $width]
        if {$push ne ""} {
          lassign $push cost - orient moves relocations
          set cost [expr {$cost + 3 * (abs($row_y - $y) + abs($site_x - $want_x))}]
          if {$choice eq "" || $cost < [lindex $choice 0]} {
            set choice [list $cost $site_x $row_y $orient $moves $relocations]
          }
        }
      }
    }
  }
  if {$choice eq ""} {
    return ""
  }
  lset choice 1 [expr {[lindex $choice 1] + $pad}]
  return $choice
}

# a cell's entry leaves the occupancy (a resized or moved cell, before its new place is found)
proc occupancy_remove {inst} {
  set y [[$inst getBBox] yMin]
  if {[dict exists $::cells $y]} {
    set row [dict get $::cells $y]
    set index [lsearch -index 2 -exact $row [$inst getName]]
    if {$index >= 0} {
      dict set ::cells $y [lreplace $row $index $index]
    }
  }
}

proc occupancy_add {inst} {
  set box [$inst getBBox]
  set pad [cell_pad $inst]
  set row [expr {[dict exists $::cells [$box yMin]] ? [dict get $::cells [$box yMin]] : {}}]
  lappend row [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}] [$inst getName] 1]
  dict set ::cells [$box yMin] [lsort -integer -index 0 $row]
}

# Puts the relocated and pushed neighbours of a choice of find_place where it says, then the cell, and
# appends each to ::moved and its distance to ::placement_report.
proc commit_place {inst choice} {
  lassign $choice cost site_x site_y orient moves relocations
  foreach entry $relocations {
    lassign $entry name new_x new_y new_orient
    set neighbour [$::block findInst $name]
    lassign [$neighbour getLocation] nx ny
    occupancy_remove $neighbour
    $neighbour setOrient $new_orient
    $neighbour setLocation $new_x $new_y
    occupancy_add $neighbour
    lappend ::moved $neighbour
    lappend ::placement_report [list $name [expr {double(abs($new_x - $nx) + abs($new_y - $ny)) / $::dbu}]]
  }
  foreach move $moves {
    lassign $move name shift
    set neighbour [$::block findInst $name]
    lassign [$neighbour getLocation] nx ny
    occupancy_remove $neighbour
    $neighbour setLocation [expr {$nx + $shift}] $ny
    occupancy_add $neighbour
    lappend ::moved $neighbour
    lappend ::placement_report [list $name [expr {double(abs($shift)) / $::dbu}]]
  }
  lassign [$inst getLocation] x y
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  occupancy_add $inst
  lappend ::placement_report [list [$inst getName] [expr {double(abs($site_x - $x) + abs($site_y - $y)) / $::dbu}]]
}

# fill and decap cells under the cells that stand somewhere new
proc clear_fill {insts} {
  set fill_rows [dict create]
  foreach other [$::block getInsts] {
    if {[is_fill $other]} {
      dict lappend fill_rows [[$other getBBox] yMin] $other
    }
  }
  set gone {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {![dict exists $fill_rows [$box yMin]]} {
      continue
    }
    foreach other [dict get $fill_rows [$box yMin]] {
      if {[lsearch -exact $gone $other] >= 0} {
        continue
      }
      set fill_box [$other getBBox]
      if {[$fill_box xMax] > [$box xMin] - [cell_pad $inst] && [$fill_box xMin] < [$box xMax] + [cell_pad $inst]} {
        lappend gone $other
        odb::dbInst_destroy $other
      }
    }
  }
  return [llength $gone]
}

# The nets of the changed and moved cells are routed anew, with up to TRIM_DROUTE_CALLS calls of at most
# TRIM_DROUTE_TIME_LIMIT seconds and TRIM_DROUTE_RIPUP_ROUNDS rounds of rip-up, as in the route stage;
# returns the violations left, and a round that leaves any is not kept. (On revision B's routed layout
# the repeaters of a second round in channel A west left 17 spacing faults that further passes did not
# close.)
proc route_changed {insts round} {
  foreach net $::dropped_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  set prefix $::env(STAGE_DIR)/route_drc_round${round}
  set violations 0
  for {set call 1} {$call <= $::env(TRIM_DROUTE_CALLS)} {incr call} {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_time_limit $::env(TRIM_DROUTE_TIME_LIMIT)
    set violations [route_violation_count ${prefix}_$call.rpt]
    puts "trim round $round, detailed route call $call: $violations violations"
    if {$violations == 0} {
      break
    }
  }
  return [ripup_rounds $violations ${prefix}_[expr {min($call, $::env(TRIM_DROUTE_CALLS))}].rpt \
    $::env(TRIM_DROUTE_RIPUP_ROUNDS) ${prefix}_ripup]
}


proc figure_line {figures} {
  set parts {}
  foreach kind {slew slew_typ capacitance clock_pins} {
    set entries [dict get $figures $kind]
    set top [lindex [lsort -real -decreasing -index 1 $entries] 0]
    lappend parts [format "%s %d%s" $kind [llength $entries] [expr {[llength $top] ? " (worst [lindex $top 0] [lindex $top 1])" : ""}]]
  }
  lassign [dict get $figures ends] setup_func wns_func hold_func whs_func setup_shift wns_shift hold_shift whs_shift
  lappend parts [format "setup ends %d/%d, hold ends %d/%d (func/shift), worst setup %.3f/%.3f ns, hold %.3f/%.3f ns" \
    $setup_func $setup_shift $hold_func $hold_shift $wns_func $wns_shift $whs_func $whs_shift]
  lappend parts [format "clock skew at the slow corner %.3f ns" [worst_skew $figures]]
  return [join $parts "; "]
}

# the pins over sign-off's limits, and the failing ends
proc signoff_count {figures} {
  set count 0
  foreach kind {slew slew_typ capacitance clock_pins} {
    incr count [llength [dict get $figures $kind]]
  }
  return $count
}

# the largest spread of a clock's register arrivals, in ns
proc worst_skew {figures} {
  set worst 0.0
  dict for {clock entry} [dict get $figures arrivals] {
    lassign $entry period latest leaves
    set earliest $latest
    dict for {leaf early} $leaves {
      set earliest [expr {min($earliest, $early)}]
    }
    set worst [expr {max($worst, $latest - $earliest)}]
  }
  return $worst
}

proc failing_ends {figures} {
  lassign [dict get $figures ends] setup_func - hold_func - setup_shift - hold_shift -
  return [expr {$setup_func + $hold_func + $setup_shift + $hold_shift}]
}

# the layout of a round that is kept, as the stage's output
proc write_layout {} {
  write_db $::env(STAGE_DIR)/demura.odb
  write_def $::env(STAGE_DIR)/demura.def
  write_verilog $::env(STAGE_DIR)/demura.v
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/demura.spef
}

# rounds
set summary [open $::env(STAGE_DIR)/trim.rpt w]
set figures [judge round0]
set first $figures
puts $summary "before: [figure_line $figures]"
flush $summary
foreach file {demura.odb demura.def demura.v demura.spef} {
  file copy -force $::env(RUN_DIR)/eco/$file $::env(STAGE_DIR)/$file
}
set kept 0
for {set round 1} {$round <= $::env(TRIM_ROUNDS)} {incr round} {
  set wanted 0
  foreach kind {slew_target capacitance_target clock_pins_target} {
    incr wanted [llength [dict get $figures $kind]]
  }
  if {$round >= $::env(TRIM_SKEW_ROUND)} {
    set wanted 1
  }
  if {$wanted == 0} {
    set round [expr {$::env(TRIM_SKEW_ROUND) - 1}]
    continue
  }
  # A round whose edits, placement or routing stop on an error is not kept either.
  set status [catch {
    global_route -start_incremental
    build_occupancy {}
    set ::moved {}
    set ::placement_report {}
    set ::dropped_nets {}
    set changes [mend_round $figures $round]
    set insts {}
    foreach change $changes {
      lassign $change inst line
      puts $summary "round $round: $line"
      if {$inst ne "" && [lsearch -exact $insts $inst] < 0} {
        lappend insts $inst
      }
    }
    flush $summary
    if {[llength $insts] == 0 && [llength $::dropped_nets] == 0} {
      global_route -end_incremental
      break
    }
    set pushed {}
    foreach inst [lsort -unique $::moved] {
      if {[lsearch -exact $insts $inst] < 0} {
        lappend pushed $inst
      }
    }
    foreach move $::placement_report {
      lassign $move name distance
      if {$distance > 0} {
        puts $summary [format "round %d: %s placed %.2f um from where it stood or was meant to stand" $round $name $distance]
      }
    }
    puts $summary "round $round: [llength $insts] cells changed, [llength $pushed] neighbours moved;\
      fill and decap cells removed under them: [clear_fill [concat $insts $pushed]]"
    check_placement
    set violations [route_changed [concat $insts $pushed] $round]
    place_fill
    global_connect
    check_placement
    set unrouted [unrouted_nets]
    if {$violations > 0 || [llength $unrouted] > 0} {
      puts $summary "round $round: $violations routing violations, [llength $unrouted] unrouted nets; not kept"
      break
    }
  } message]
  if {$status == 1} {
    puts $summary "round $round stopped on an error, not kept: [lindex [split $message \n] 0]"
    break
  } elseif {$status == 3} {
    break
  }
  # The judgement is outside: where it can't run, the stage fails.
  set after [judge round$round]
  puts $summary "after round $round: [figure_line $after]"
  flush $summary
  # A skew round must narrow the spread; another may widen it by TRIM_SKEW_ALLOWANCE ns at most.
  set skew_bound [expr {$round >= $::env(TRIM_SKEW_ROUND) ? [worst_skew $figures] - 0.001 : \
    [worst_skew $figures] + $::env(TRIM_SKEW_ALLOWANCE)}]
  if {[signoff_count $after] > [signoff_count $figures] || [failing_ends $after] > [failing_ends $first] || \
      [worst_skew $after] > $skew_bound} {
    puts $summary "round $round leaves more than it found; not kept"
    break
  }
  set figures $after
  set kept $round
  write_layout
}
puts $summary "rounds kept: $kept; final: [figure_line $figures]"
close $summary
