# options of the layout tool that OpenROAD lacks, passed to flow/cts.tcl
# The tree builder trades skew for slack unless a bound is given. A bound of 0.2 ns gave a deeper tree
# with more skew after routing (0.85 ns against 0.79 ns at the slow corner), so 0.3 ns stays.
# -distance_between_buffers bounds the wire between two cells of the tree: unbounded, clkbuf_16 cells
# drove upper nets with 0.58 to 0.75 ns of slew at the slow corner once routed; 600 um kept every
# tree pin within 0.5 ns for about 0.2 ns more insertion delay, and 300 um added 2.4 ns.
# Revision B keeps the unbounded tree: with the bound its tree left 1,195 hold ends at the first global
# route (25 without), and their padding in its crowded channels cost 5 ns of setup.
ifeq ($(REVISION),B)
export CTS_TOOL_ARGS = -max_skew 0.3
else
export CTS_TOOL_ARGS = -max_skew 0.3 -distance_between_buffers 600
endif

# Repair leaves the nets of ports under case analysis alone unless told, and scan_en then drives
# every scan flop unbuffered.
export REPAIR_TOOL_ARGS = -case_ports

# Options of the layout tool's repair of the routed layout (tools/pnr_hooks.tcl). With its defaults the
# repair of revision B's routed layout ended short of its target, round 11 undone for too little gain
# (RCX-0970), at -1.083 ns of setup and 185 slew pins. -more_rounds adds rounds where a miss is closing
# and for clock nets; -all_gains keeps a round for any gain. With both, the same routed layout ended at
# -0.512 ns and 159 slew pins (run b11 of runs/revb_route.rst); revision A's ECO was unchanged (a12).
export ECO_TOOL_ARGS = -more_rounds -all_gains

# Optimizer settings of the route stage and the ECO (tools/pnr_hooks.tcl, route_opt_settings).
# Revision B's repair on the global routes was taken back whole (RSZ-9930): it goes by the worst end,
# the reset branch to a lane clock gate, and judged the target out of reach, and its log named the
# setting that closes the ends within reach instead (RSZ-9945: 345 ends missed, some within reach).
ifeq ($(REVISION),B)
export ROUTE_OPT_TOOL_ARGS = -close_reachable 1
else
export ROUTE_OPT_TOOL_ARGS =
endif

# Options of the setup repair on the global routes (flow/route.tcl). On revision B with the reset
# synchronizer clocked early, the repair kept 4,546 resized cells (4,024 up), most on paths that met
# (RSZ-9969 names -few_cells for failing paths alone), and the overflow after it rose from 1,645 to
# 3,088 tracks, past the gate of detailed routing, where the release build's repair had been taken back
# whole and left 1,781.
ifeq ($(REVISION),B)
export ROUTE_REPAIR_TOOL_ARGS = -few_cells
else
export ROUTE_REPAIR_TOOL_ARGS =
endif

# procedures that flow/ calls where the layout tool has a command of its own (tools/pnr_hooks.tcl)
export PNR_HOOKS = tools/pnr_hooks.tcl
