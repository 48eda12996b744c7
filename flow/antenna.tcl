# Antenna stage: a diode beside every gate pin that OpenROAD's checker (flow/antenna_check.tcl) fails on
# the trim stage's layout, then an incremental route of the touched nets. Where the checker found nothing, the
# trim stage's layout goes on unchanged, file for file.
# In: RUN_DIR, STAGE_DIR, ANTENNA_REPORT (the checker's report on the trim stage's DEF), ANTENNA_DIODE,
# ANTENNA_DIODE_OFFSET (um out of a macro's edge for the first try of a diode beside a macro pin),
# ANTENNA_REACH_STEPS (doublings of the reach in which fill makes room for the diodes).
set flow_dir [file dirname [info script]]
set input_db $::env(RUN_DIR)/trim/demura.odb
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/fill.tcl

# Violating pins from the checker's report: a "Net:" line, then for each pin a "Pin:" line and its
# layers, of which one or more end in "(VIOLATED)". Every line is one of these forms, or the run stops.
proc violating_pins {report} {
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set pins {}
  set net ""
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*$} $line]} {
      continue
    } elseif {[regexp {^Net:\s+(\S+)\s*$} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)\s*$} $line -> pin master]} {
      if {$net eq ""} {
        error "pin before any net in $report: $line"
      }
    } elseif {[regexp {^\s+(Layer:|Partial area ratio:|Cumulative area ratio:|Required ratio:)} $line]} {
      if {$pin eq ""} {
        error "ratio before any pin in $report: $line"
      }
      if {[string match *(VIOLATED)* $line] && [lsearch -exact $pins [list $net $pin]] < 0} {
        lappend pins [list $net $pin]
      }
    } else {
      error "unread line in $report: $line"
    }
  }
  return $pins
}

set pins [violating_pins $::env(ANTENNA_REPORT)]
set summary [open $::env(STAGE_DIR)/antenna.rpt w]
puts $summary "gate pins over an antenna ratio on the trim stage's layout: [llength $pins]"
if {[llength $pins] == 0} {
  close $summary
  foreach file {demura.odb demura.def demura.v demura.spef} {
    file copy -force $::env(RUN_DIR)/trim/$file $::env(STAGE_DIR)/$file
  }
  exit 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set offset [expr {round($::env(ANTENNA_DIODE_OFFSET) * $dbu)}]

# The report names instances as the checker wrote them, with the brackets of generate names escaped.
proc find_iterm {block full_name} {
  set plain [string map {\\ {}} $full_name]
  set cut [string last / $plain]
  set inst [$block findInst [string range $plain 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for antenna pin $full_name"
  }
  set iterm [$inst findITerm [string range $plain [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin for antenna pin $full_name"
  }
  return $iterm
}

# A diode starts at the pin. Where the pin lies on a macro, it starts ANTENNA_DIODE_OFFSET outside the
# macro's nearest edge; legalization then takes it to the nearest free site.
set diodes {}
foreach entry $pins {
  lassign $entry net_name pin_name
  set iterm [find_iterm $block $pin_name]
  set net [$iterm getNet]
  if {[$net getName] ne [string map {\\ {}} $net_name]} {
    error "antenna pin $pin_name is on net [$net getName], and the report says $net_name"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macro [$inst getBBox]
    set to_edge [dict create \
      west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}] \
      south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $to_edge] 0]
    switch $edge {
      west { set x [expr {[$macro xMin] - $offset}] }
      east { set x [expr {[$macro xMax] + $offset}] }
      south { set y [expr {[$macro yMin] - $offset}] }
      north { set y [expr {[$macro yMax] + $offset}] }
    }
  }
  set name antenna_diode_[llength $diodes]
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect $net
  lappend diodes $diode
  puts $summary [format "%-18s %-60s on %-14s start (%.2f, %.2f) um" $name [string map {\\ {}} $pin_name] \
    [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Fill and decap cells within reach of a diode make room; all other cells stay where they are. Where
# legalization finds no free site (revision B's channels are 0.85 to 0.98 full), the reach doubles, up
# to ANTENNA_REACH_STEPS times.
proc clear_fill_near {diodes reach_x reach_y} {
  set block [ord::get_db_block]
  set removed 0
  foreach diode $diodes {
    lassign [$diode getLocation] dx dy
    foreach other [$block getInsts] {
      if {[string match FILLER_* [$other getName]] && [regexp {__(decap|fill)_\d+$} [[$other getMaster] getName]]} {
        lassign [$other getLocation] ox oy
        if {abs($ox - $dx) < $reach_x && abs($oy - $dy) < $reach_y} {
          odb::dbInst_destroy $other
          incr removed
        }
      }
    }
  }
  return $removed
}
set reach_x [expr {20 * $dbu}]
set reach_y [expr {10 * $dbu}]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental
for {set step 0} {1} {incr step} {
  set removed [clear_fill_near $diodes $reach_x $reach_y]
  puts $summary [format "fill and decap cells removed within %.0f x %.0f um of the diodes: %d" \
    [expr {2.0 * $reach_x / $dbu}] [expr {2.0 * $reach_y / $dbu}] $removed]
  if {![catch {detailed_placement} message]} {
    break
  }
  if {$step >= $::env(ANTENNA_REACH_STEPS)} {
    error "no free site for the antenna diodes within [expr {2 * $reach_x / $dbu}] um: $message"
  }
  set reach_x [expr {2 * $reach_x}]
  set reach_y [expr {2 * $reach_y}]
}
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
# Each diode's net is routed anew with the diode, in the global router's incremental session. Joined to
# the standing wires, a diode 13 um from an SRAM pin left the pin over its ratio; with its net routed
# anew it passed (run s3 of runs/revb_slew_sizing.rst).
foreach diode $diodes {
  set net [[$diode findITerm DIODE] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_time_limit $::env(DROUTE_TIME_LIMIT)
place_fill
global_connect
check_placement

foreach diode $diodes {
  lassign [$diode getLocation] x y
  puts $summary [format "%-18s placed at (%.2f, %.2f) um" [$diode getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The route must be clean: a routing violation fails the stage.
set drc_file $::env(STAGE_DIR)/drc.rpt
drt::check_drc -output_file $drc_file
set drc_count 0
if {[file exists $drc_file]} {
  set drc_count [regexp -all -line {^\s*violation type:} [read [set handle [open $drc_file]]]]
  close $handle
}
puts $summary "routing violations after the diodes: $drc_count"
close $summary
if {$drc_count > 0} {
  puts stderr "Error: $drc_count routing violations after the antenna diodes ($drc_file)"
  exit 1
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/demura.spef
write_db $::env(STAGE_DIR)/demura.odb
write_def $::env(STAGE_DIR)/demura.def
write_verilog $::env(STAGE_DIR)/demura.v
