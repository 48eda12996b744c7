# Global-route overflow by region of the core, cell density by region, and cell counts by kind, of one
# revision's final layout.
# Written for the comparison of the two revisions (scripts/strip_cost.py). Reads RUN_DIR/final and the
# route stage's congestion reports; writes REPORT as tab-separated lines.
set block_db $::env(RUN_DIR)/final/demura.odb
read_db $block_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] regions.tcl]
set regions [design_regions]

set out [open $::env(REPORT) w]

# overflow of each congested gcell edge, summed by the region that holds the edge's centre
foreach report {congestion congestion_repaired} {
  set file_name $::env(RUN_DIR)/route/$report.rpt
  if {![file exists $file_name]} {
    error "$file_name is missing"
  }
  set handle [open $file_name]
  set text [read $handle]
  close $handle
  set sums [dict create]
  set total 0
  set edges 0
  foreach {match over x0 y0 x1 y1} [regexp -all -inline \
      {congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
    set where outside
    foreach region $regions {
      lassign $region name left bottom right top
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        set where $name
        break
      }
    }
    dict incr sums $where $over
    incr total $over
    incr edges
  }
  if {$edges != [regexp -all {violation type:} $text]} {
    error "$file_name: [regexp -all {violation type:} $text] entries, $edges read"
  }
  puts $out "overflow\t$report\ttotal\t$total"
  foreach region $regions {
    set name [lindex $region 0]
    puts $out "overflow\t$report\t$name\t[expr {[dict exists $sums $name] ? [dict get $sums $name] : 0}]"
  }
}

# cell density by region: the area of the cells whose centre lies in the region (taps included; fill,
# decap and macros left out) over the region's row area. Sites that fill and decap hold are the only
# room that a patch of the routed layout has.
proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([overlap $x0 $x1 [$box xMin] [$box xMax]]) * \
      [overlap $y0 $y1 [$box yMin] [$box yMax]]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {__(decap|fill)_} $master] || [string match FILLER_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
    }
  }
  puts $out [format "density\t%s\t%.0f\t%.0f" $name [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}]]
}

# cells by kind: the clock tree (drivers of clock nets), hold buffers (named so by repair), delay cells,
# other buffers, antenna diodes, and the rest of the logic; fill, decap and taps are left out
set counts [dict create]
foreach kind {clock_tree hold_buffers delay_cells buffers diodes logic} {
  dict set counts $kind 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {__(decap|fill|tapvpwrvgnd)_} $master] || \
      [string match FILLER_* [$inst getName]]} {
    continue
  }
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  if {$clock_driver} {
    set kind clock_tree
  } elseif {[string match hold* [$inst getName]]} {
    set kind hold_buffers
  } elseif {[regexp {__dly} $master]} {
    set kind delay_cells
  } elseif {[regexp {__(buf|clkbuf|bufbuf)_} $master]} {
    set kind buffers
  } elseif {[regexp {__diode_} $master]} {
    set kind diodes
  } else {
    set kind logic
  }
  dict incr counts $kind
}
dict for {kind count} $counts {
  puts $out "cells\t$kind\t$count"
}
close $out
