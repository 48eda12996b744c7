set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] regions.tcl]

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

set region_report [open $::env(STAGE_DIR)/regions.rpt w]
puts $region_report [format "%-22s %10s %12s %12s %8s" region height_um row_area_um2 cell_area_um2 density]
foreach region [design_regions] {
  lassign $region name x0 y0 x1 y1
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([overlap $x0 $x1 [$box xMin] [$box xMax]]) * [overlap $y0 $y1 [$box yMin] [$box yMax]]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
    }
  }
  set density [expr {$row_area > 0 ? $cell_area / $row_area : 0.0}]
  if {$name eq "column"} {
    set column_density $density
  }
  puts $region_report [format "%-22s %10.1f %12.0f %12.0f %8.3f" $name [expr {($y1 - $y0) / double($dbu)}] \
    [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] $density]
}
close $region_report
if {$column_density > $::env(COLUMN_MAX_DENSITY)} {
  error [format "logic column density %.3f is above %.2f" $column_density $::env(COLUMN_MAX_DENSITY)]
}
