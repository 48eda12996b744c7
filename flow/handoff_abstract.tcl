source [file dirname [info script]]/handoff_read.tcl

set out_dir $::env(HANDOFF_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# netlists
read_corner_liberty tt_025C_1v80
write_verilog $out_dir/demura.v
write_verilog -include_pwr_gnd $out_dir/demura_pg.v

# abstract
# The abstract keeps the pins as written, met5 supply straps included, and closes met1 to met4 over
# the whole block. Nothing else of the block is routable from above.
write_abstract_lef -bloat_occupied_layers $out_dir/demura.lef.tmp
set in [open $out_dir/demura.lef.tmp]
set lines [split [read $in] "\n"]
close $in
set obs_at [lsearch -regexp $lines {^\s*OBS\s*$}]
if {$obs_at < 0} {
  error "the abstract has no OBS section"
}
set die_box [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set out [open $out_dir/demura.lef w]
puts $out [join [lrange $lines 0 $obs_at] "\n"]
foreach layer {met1 met2 met3 met4} {
  puts $out "    LAYER $layer ;"
  puts $out "     RECT  $die_box ;"
}
puts $out "  END\nEND demura\nEND LIBRARY"
close $out
file delete $out_dir/demura.lef.tmp

# met5 supply straps must be pin shapes of the abstract
set fh [open $out_dir/demura.lef]
set lef [read $fh]
close $fh
foreach net {VDD VSS} {
  if {![regexp "PIN $net\\s.*?LAYER met5 ;.*?END $net" $lef]} {
    error "the abstract has no met5 shape on $net"
  }
}

# pin table
proc pin_edge {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return top
}

set csv [open $out_dir/demura_pins.csv w]
puts $csv "name,direction,edge,layer,x_um,y_um,width_um,height_um"
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] [pin_edge $box] \
        [[$box getTechLayer] getName] \
        [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]] \
        [format %.3f [expr {([$box xMax] - [$box xMin]) / double($dbu)}]] \
        [format %.3f [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]]
    }
  }
}
foreach row [lsort -dictionary $rows] {
  puts $csv [join $row ,]
}
close $csv
puts "handoff: [llength [$block getBTerms]] pins, [llength $rows] pin shapes"
