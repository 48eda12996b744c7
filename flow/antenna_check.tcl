# Antenna check of a routed DEF with OpenROAD's checker, for the antenna stage (flow/antenna.tcl).
# The layout tool's own check passed a net into an SRAM data pin that this checker fails: it credited the
# diffusion of the net's driver, 350 um away, to the met4 side area at the pin (runs/revb_antenna.rst).
# In: ANTENNA_LEF_FILES, ANTENNA_DEF, ANTENNA_REPORT. Out: the checker's report, and a last line
# "antenna violations: NETS nets, PINS pins" in the log, which the stage reads.
foreach lef $::env(ANTENNA_LEF_FILES) {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)

set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
  incr wired [expr {[$net getWire] ne "NULL"}]
}
if {!$wired} {
  puts stderr "Error: $::env(ANTENNA_DEF) has no routed net"
  exit 1
}
file delete -force $::env(ANTENNA_REPORT)
set nets [check_antennas -report_file $::env(ANTENNA_REPORT)]
# The checker writes a report only where it finds something; an empty file stands for none.
if {![file exists $::env(ANTENNA_REPORT)]} {
  close [open $::env(ANTENNA_REPORT) w]
}
set handle [open $::env(ANTENNA_REPORT)]
set pins [regexp -all -line {^\s*Pin:} [read $handle]]
close $handle
puts "antenna violations: $nets nets, $pins pins"
