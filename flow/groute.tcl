set flow_dir [file dirname [info script]]
set input_db $::env(RUN_DIR)/place/demura.odb
source $flow_dir/setup.tcl
source $flow_dir/regions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set congestion_file $::env(STAGE_DIR)/congestion.rpt
file delete $congestion_file
tee -variable route_log [list global_route -congestion_report_file $congestion_file -allow_congestion -verbose]

# overflow by layer, from the router's final congestion table, which is the last one it prints
set report [open $::env(STAGE_DIR)/overflow.rpt w]
puts $report [format "%-8s %10s %10s %8s %10s" layer resource demand usage overflow]
set in_table 0
set total_overflow -1
foreach line [split $route_log "\n"] {
  if {[regexp {^Layer\s+Resource\s+Demand} $line]} {
    set in_table 1
  } elseif {$in_table && [regexp {^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> layer resource demand usage overflow]} {
    puts $report [format "%-8s %10d %10d %7.2f%% %10d" $layer $resource $demand $usage $overflow]
    if {$layer eq "Total"} {
      set total_overflow $overflow
    }
  } elseif {$in_table && [string match "Total*" $line]} {
    set in_table 0
  }
}

if {$total_overflow < 0} {
  error "the router printed no congestion table"
}

# overflow by region, from the congested gcells
set regions [design_regions]
array set region_overflow {}
array set region_gcells {}
foreach region $regions {
  set region_overflow([lindex $region 0]) 0
  set region_gcells([lindex $region 0]) 0
}
if {[file exists $congestion_file]} {
  set congestion [open $congestion_file]
  set overflow 0
  foreach line [split [read $congestion] "\n"] {
    regexp {congestion:(\d+)} $line -> overflow
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
      set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
      set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
      foreach region $regions {
        lassign $region name left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
          incr region_overflow($name) $overflow
          incr region_gcells($name)
          break
        }
      }
    }
  }
  close $congestion
}
puts $report ""
puts $report [format "%-22s %16s %10s" region congested_gcells overflow]
foreach region $regions {
  set name [lindex $region 0]
  puts $report [format "%-22s %16d %10d" $name $region_gcells($name) $region_overflow($name)]
}
close $report

write_db $::env(STAGE_DIR)/demura.odb
write_def $::env(STAGE_DIR)/demura.def

if {$total_overflow > $::env(GROUTE_MAX_OVERFLOW)} {
  error "global route overflow of $total_overflow tracks is above $::env(GROUTE_MAX_OVERFLOW)"
}
