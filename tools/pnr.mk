# options of the layout tool that OpenROAD lacks, passed to flow/cts.tcl
# The tree builder trades skew for slack unless a bound is given. A bound of 0.2 ns gave a deeper tree
# with more skew after routing (0.85 ns against 0.79 ns at the slow corner), so 0.3 ns stays.
export CTS_TOOL_ARGS = -max_skew 0.3

# Repair leaves the nets of ports under case analysis alone unless told, and scan_en then drives
# every scan flop unbuffered.
export REPAIR_TOOL_ARGS = -case_ports
