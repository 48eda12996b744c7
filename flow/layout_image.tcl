set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(MACRO_VIEWS)/*.lef] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# power straps and signal wires hide the cells at this scale
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(LAYOUT_IMAGE)
