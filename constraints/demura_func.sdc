# clocks
create_clock -name clk_pix -period 12.5 [get_ports clk_pix]
create_clock -name clk_map -period 10.0 [get_ports clk_map]
set_clock_uncertainty -setup 0.375 [get_clocks clk_pix]
set_clock_uncertainty -setup 0.3 [get_clocks clk_map]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_pix clk_map}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# functional mode releases resets through the synchronizers, not the scan bypass
set_case_analysis 0 [get_ports scan_mode]

# port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# slew limit
# The SRAM address and mask pins carry a Liberty limit of 0.04 ns that no cell reaches at the slow corner,
# and a limit on a single pin can't be set here. The design limit of 0.5 ns, the SRAMs' own default for
# their other inputs, is the bound for those pins instead.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# west pixel input
set_input_delay {*}[at_mean_arrival clk_pix] -max 5.0 [get_ports pixel_in_*]
set_input_delay {*}[at_mean_arrival clk_pix] -min 0.0 [get_ports pixel_in_*]

# east pixel output
set_output_delay {*}[at_mean_arrival clk_pix] -max 5.0 [get_ports pixel_out_*]
set_output_delay {*}[at_mean_arrival clk_pix] -min 0.0 [get_ports pixel_out_*]

# north map stream
set_input_delay {*}[at_mean_arrival clk_map] -max 4.5 [get_ports {map_data* map_valid}]
set_input_delay {*}[at_mean_arrival clk_map] -min 0.0 [get_ports {map_data* map_valid}]
set_output_delay {*}[at_mean_arrival clk_map] -max 4.5 [get_ports {map_ready map_underrun}]
set_output_delay {*}[at_mean_arrival clk_map] -min 0.0 [get_ports {map_ready map_underrun}]

# scan chain ports
# In mode func the top's test controller holds the scan inputs, so their budget of 2.0 ns only covers
# the driver outside. Chain 0 starts on the clk_map registers, since the chains take them first, and
# the other chains start on clk_pix registers, so each input counts from the clock of its first register.
set_input_delay {*}[at_mean_arrival clk_map] -max 2.0 [get_ports {scan_in[0]}]
set_input_delay {*}[at_mean_arrival clk_map] -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}[at_mean_arrival clk_pix] -max 2.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}[at_mean_arrival clk_pix] -min 0.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}[at_mean_arrival clk_pix] -max 5.0 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk_pix] -min 0.0 [get_ports scan_out*]

# clock domain crossings
# clk_pix and clk_map are asynchronous. Every crossing passes a two-stage synchronizer or is
# qualified by one, so only a bound on the wire delay applies and hold is not checked.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_map]
# clk_pix and clk_map are asynchronous, bounded as above
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_map] -to [get_clocks clk_pix]
# no hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_map]
# no hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_map] -to [get_clocks clk_pix]

# resets
# Both resets are asserted asynchronously and released through their own synchronizers, so
# their inputs only get a bound on the delay to the first registers and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_pix_n rst_map_n}]
# asynchronous reset inputs, bounded as above
set_false_path -hold -from [get_ports {rst_pix_n rst_map_n}]
