source [file dirname [info script]]/handoff_read.tcl

set corner $::env(CORNER)
set lib_file $::env(LIB_FILE)

read_corner_liberty $corner
read_spef $::env(SPEF_FILE)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name demura_$corner -cell_name demura $lib_file.tmp

# header note
set note "timing model of demura at $corner, from the routed layout with parasitics extracted at this corner"
if {![string match tt_* $corner]} {
  append note ".\n   ESTIMATE: the SRAM macros have a typical Liberty only (TT, 1.8 V, 25 C), so arcs that\n   pass through an SRAM are timed at typical, not at $corner"
}
set in [open $lib_file.tmp]
set text [read $in]
close $in
set out [open $lib_file w]
puts -nonewline $out "/* $note. */\n$text"
close $out
file delete $lib_file.tmp
