# Procedures that the layout scripts in flow/ call where the layout tool has a command of its own for a
# step. A script that finds no such procedure takes its own way, built of OpenROAD commands.

# ECO on the routed layout: repair of timing and of slew and load limits on extracted parasitics,
# with routing and extraction after each round; a round that leaves more violations is undone.
# slew_margin and cap_margin are percent of each limit kept in hand, because sign-off extracts more
# wire capacitance than the layout tool.
proc eco_repair_routed {rules slew_margin cap_margin setup_margin hold_margin time_limit} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin -case_ports] \
    -route_args [list -droute_time_limit $time_limit] {*}$::env(ECO_TOOL_ARGS)
}

# Settings of the layout tool's optimizer for the route stage and the ECO after it, from
# ROUTE_OPT_TOOL_ARGS of tools/pnr.mk. The optimizer keeps them in the design.
proc route_opt_settings {} {
  if {[info exists ::env(ROUTE_OPT_TOOL_ARGS)] && $::env(ROUTE_OPT_TOOL_ARGS) ne ""} {
    set_opt_config {*}$::env(ROUTE_OPT_TOOL_ARGS)
    puts "optimizer settings: $::env(ROUTE_OPT_TOOL_ARGS)"
  }
}
