set scan_chain_count $::env(SCAN_CHAIN_COUNT)
set scan_lockup_master sky130_fd_sc_hd__dlxtn_1
set scan_port_gate_master sky130_fd_sc_hd__and2_2

proc scan_twin {master_name} {
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} $master_name -> kind drive]} {
    return ""
  }
  set db [ord::get_db]
  foreach candidate [list sky130_fd_sc_hd__s${kind}_$drive sky130_fd_sc_hd__s${kind}_1] {
    if {[$db findMaster $candidate] ne "NULL"} {
      return $candidate
    }
  }
  error "no scan twin for $master_name"
}

proc scan_master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
}

proc is_scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]
}

# standard-cell area of the netlist once every flop has its scan twin and the chains are stitched
proc scan_netlist_area {} {
  global scan_chain_count scan_lockup_master scan_port_gate_master
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [scan_master_area $master]}]
  }
  set area [expr {$area + [scan_master_area [$db findMaster $scan_lockup_master]]}]
  return [expr {$area + $scan_chain_count * [scan_master_area [$db findMaster $scan_port_gate_master]]}]
}

proc scan_replace_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] "${name}.scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr count
  }
  return $count
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# port that a clock pin is fed from, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {_(s?dlclkp|clkbuf|buf|clkinv|inv|clkinvlp)_\d+$} $master -> kind]} {
      set input [expr {[string match *dlclkp $kind] ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc place_near {inst anchor} {
  set location [$anchor getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $block "[$inst getName].scan_q"]
    $iterm connect $net
  }
  return $net
}

# remove the tie cell and buffers that held a scan output low
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_iterm $net]
    if {[llength [$net getITerms]] != 1 || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set input_net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      } elseif {$iterm ne $driver && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# clock and synchronizer role of every scan flop
# A first stage is a flop named meta or one whose D comes straight from a flop on the other clock.
proc scan_flop_table {} {
  set table {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      set domain [clock_source [$inst findITerm CLK]]
      if {$domain ni {clk_pix clk_map}} {
        error "[$inst getName] is clocked from '$domain'"
      }
      dict set table $inst [list $domain 0]
    }
  }
  dict for {inst properties} $table {
    set first_stage [regexp {\.meta(_n)?(\\?\[\d+\\?\])?(\$|$)} [$inst getName]]
    set driver [driver_iterm [[$inst findITerm D] getNet]]
    if {$driver ne "NULL"} {
      set source [$driver getInst]
      if {[dict exists $table $source] && [lindex [dict get $table $source] 0] ne [lindex $properties 0]} {
        set first_stage 1
      }
    }
    dict set table $inst [list [lindex $properties 0] $first_stage]
  }
  return $table
}

proc scan_stitch_chains {} {
  global scan_chain_count scan_lockup_master scan_port_gate_master
  set block [ord::get_db_block]
  set db [ord::get_db]

  set flops [scan_flop_table]
  array set domain {}
  array set first_stage {}
  dict for {inst properties} $flops {
    lassign $properties domain($inst) first_stage($inst)
  }
  set flops [dict keys $flops]

  # Flops are ordered along a serpentine over 40 um bands, clk_map flops first, so that a chain changes
  # clock at most once and only from clk_map to clk_pix. A chain never ends on a synchronizer's first stage.
  set band_height [expr {40 * [$block getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    set group [expr {$domain($inst) eq "clk_map" ? 0 : 1}]
    lappend keyed [list $group $band $along $inst]
  }
  set ordered [lsort -integer -index 2 $keyed]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  # chains balanced within one flop
  set total [llength $ordered]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count)}]
    set members {}
    foreach item [lrange $ordered $start [expr {$start + $length - 1}]] {
      lappend members [lindex $item 3]
    }
    set last [expr {[llength $members] - 1}]
    set position $last
    while {$position > 0 && $first_stage([lindex $members $position])} {
      incr position -1
    }
    if {$position != $last} {
      set swap [lindex $members $position]
      lset members $position [lindex $members $last]
      lset members $last $swap
    }
    # The clk_map part of a chain does not end on one either, whose output would also reach the latch.
    for {set index 0} {$index < $last} {incr index} {
      set flop [lindex $members $index]
      if {$domain($flop) eq "clk_map" && $domain([lindex $members [expr {$index + 1}]]) eq "clk_pix" && \
          $first_stage($flop)} {
        set other $index
        while {$other > 0 && ($first_stage([lindex $members $other]) || \
            $domain([lindex $members $other]) ne "clk_map")} {
          incr other -1
        }
        if {$other != $index && !$first_stage([lindex $members $other])} {
          lset members $index [lindex $members $other]
          lset members $other $flop
        }
      }
    }
    lappend chains $members
    incr start $length
  }

  # stitch
  set scan_mode_net [[$block findBTerm scan_mode] getNet]
  set lockups 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [new_net $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set previous ""
    foreach inst [lindex $chains $chain] {
      if {$previous ne "" && $domain($previous) eq "clk_map" && $domain($inst) eq "clk_pix"} {
        # a latch open on the low phase of clk_map holds the shifted bit for the later clk_pix edge
        set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_master] "scan_lockup_$chain"]
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        set net [new_net $block "scan_lockup_$chain.q"]
        [$latch findITerm Q] connect $net
        place_near $latch $previous
        incr lockups
      }
      [$inst findITerm SCD] connect $net
      set net [scan_output_net $block $inst]
      set previous $inst
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
      $scan_out disconnect
      remove_dead_drivers $old_net
    }
    set out_name "scan_out\[$chain\]"
    if {[$block findNet $out_name] ne "NULL"} {
      set out_name "scan_out_$chain"
    }
    set out_net [new_net $block $out_name]
    $scan_out connect $out_net
    # The port is gated with scan_mode because most chains end on a flop without reset, whose value
    # would otherwise reach scan_out unknown in mode func. The instance keeps the buffer's old name,
    # which the utilization check counts.
    set gate [odb::dbInst_create $block [$db findMaster $scan_port_gate_master] "scan_out_buffer_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm X] connect $out_net
    place_near $gate $previous
    puts "scan chain $chain: [llength [lindex $chains $chain]] flops"
  }
  puts "scan: $total flops in $scan_chain_count chains, $lockups lockup latches"
}
