# regions of the core in database units: the logic column over the full height, then the channels and
# macro rows on either side of it, from the north
proc design_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set column_left [expr {round([[odb::dbDoubleProperty_find $block column_left] getValue] * $dbu)}]
  set column_right [expr {round([[odb::dbDoubleProperty_find $block column_right] getValue] * $dbu)}]

  set bands {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set merged 0
    for {set index 0} {$index < [llength $bands]} {incr index} {
      lassign [lindex $bands $index] low high
      if {[$box yMin] < $high && [$box yMax] > $low} {
        lset bands $index [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
        set merged 1
      }
    }
    if {!$merged} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  set bands [lsort -integer -decreasing -index 0 $bands]

  set regions [list [list column $column_left [$core yMin] $column_right [$core yMax]]]
  set edges [list [$core yMax]]
  foreach band $bands {
    lappend edges [lindex $band 1] [lindex $band 0]
  }
  lappend edges [$core yMin]
  set names {channel_N macro_row_0 channel_A macro_row_1 channel_B macro_row_2 channel_S}
  for {set index 0} {$index < [llength $names]} {incr index} {
    set top [lindex $edges $index]
    set bottom [lindex $edges [expr {$index + 1}]]
    lappend regions [list "[lindex $names $index]_west" [$core xMin] $bottom $column_left $top]
    lappend regions [list "[lindex $names $index]_east" $column_right $bottom [$core xMax] $top]
  }
  return $regions
}
