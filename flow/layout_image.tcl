set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(MACRO_VIEWS)/*.lef] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# power straps hide the cells at this scale, and signal wires do too on the placed layout
set wires [expr {[info exists ::env(LAYOUT_WIRES)] && $::env(LAYOUT_WIRES)}]
save_image -width $::env(LAYOUT_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] -display_option [list Nets/Clock $wires] $::env(LAYOUT_IMAGE)
