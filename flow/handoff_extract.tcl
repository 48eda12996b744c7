source [file dirname [info script]]/handoff_read.tcl

# Via resistances are set per cut layer as at sign-off, because the technology LEF leaves some unset.
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_FILE).tmp
file rename -force $::env(SPEF_FILE).tmp $::env(SPEF_FILE)
