set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

set report [open $::env(REPORT) w]

proc report_line {text} {
  global report
  puts $text
  puts $report $text
}

proc finish {status} {
  global report
  close $report
  exit $status
}

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# core, macros and halos
# The halos are the placement blockages that belong to a macro. They are clipped to the core and merged
# with the macros, so the free area is the core less their union.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set boxes {}
set macro_count 0
set halo_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
    incr macro_count
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL" && ![$blockage isSoft]} {
    lappend boxes [$blockage getBBox]
    incr halo_count
  }
}
set clipped {}
foreach box $boxes {
  lappend clipped [list \
    [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}] \
    [expr {min([$box xMax], [$core xMax])}] [expr {min([$box yMax], [$core yMax])}]]
}
set boxes $clipped
set xs {}
set ys {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  if {$x1 > $x0 && $y1 > $y0} {
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x0 [lindex $xs $i]
  set x1 [lindex $xs [expr {$i + 1}]]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [lindex $ys [expr {$j + 1}]]
    foreach box $boxes {
      if {$x0 >= [lindex $box 0] && $x1 <= [lindex $box 2] && $y0 >= [lindex $box 1] && $y1 <= [lindex $box 3]} {
        set blocked [expr {$blocked + double($x1 - $x0) * ($y1 - $y0)}]
        break
      }
    }
  }
}
set blocked [expr {$blocked / $dbu / $dbu}]
set free_area [expr {$core_area - $blocked}]

# cell area of the scan-inserted netlist
# The synthesized netlist gives the cells before layout, each flop counted as its scan twin. The lockup
# latches and scan port buffers are counted from the layout, because the chains are stitched there.
set cell_counts [dict create]
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(sky130_fd_sc_hd__\w+)\s} $line -> master_name]} {
    dict incr cell_counts $master_name
  }
}
close $netlist
set scan_area 0.0
dict for {master_name count} $cell_counts {
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} $master_name -> kind drive]} {
    foreach candidate [list sky130_fd_sc_hd__s${kind}_$drive sky130_fd_sc_hd__s${kind}_1] {
      if {[$db findMaster $candidate] ne "NULL"} {
        set master_name $candidate
        break
      }
    }
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no LEF view of $master_name"
  }
  set scan_area [expr {$scan_area + $count * [master_area $master]}]
}
set scan_additions 0
set layout_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {__(tapvpwrvgnd|fill|decap|diode)} [$master getName]]} {
    continue
  }
  set layout_area [expr {$layout_area + [master_area $master]}]
  if {[regexp {^scan_(lockup|out_buffer)_\d+$} [$inst getName]]} {
    set scan_area [expr {$scan_area + [master_area $master]}]
    incr scan_additions
  }
}

# report
set utilization [expr {100.0 * $scan_area / $free_area}]
set density [expr {100.0 * $layout_area / $free_area}]
report_line [format "core area           %12.0f um2" $core_area]
report_line [format "macros and halos    %12.0f um2 (%d macros, %d halo rectangles)" $blocked $macro_count $halo_count]
report_line [format "free area           %12.0f um2" $free_area]
report_line [format "scan netlist cells  %12.0f um2 (%d scan cells added in layout)" $scan_area $scan_additions]
report_line [format "layout logic cells  %12.0f um2" $layout_area]
report_line [format "utilization         %12.2f %%" $utilization]
report_line [format "layout density      %12.2f %%" $density]

# Revision B gives up a strip of REVB_STRIP_SHARE of the free area, so its figure may rise to
# CORE_UTILIZATION / (1 - REVB_STRIP_SHARE).
set target $::env(CORE_UTILIZATION)
set tolerance $::env(UTILIZATION_TOLERANCE)
if {$::env(REVISION) eq "B"} {
  set lowest $target
  set highest [expr {$target / (1.0 - $::env(REVB_STRIP_SHARE)) + $tolerance}]
} else {
  set lowest [expr {$target - $tolerance}]
  set highest [expr {$target + $tolerance}]
}
if {$macro_count != 10} {
  report_line "FAIL $macro_count macros, expected 10"
  finish 1
}
if {$utilization < $lowest || $utilization > $highest} {
  report_line [format "FAIL utilization %.2f %% is outside %.2f to %.2f %%" $utilization $lowest $highest]
  finish 1
}
report_line [format "utilization within %.2f to %.2f %%" $lowest $highest]
finish 0
