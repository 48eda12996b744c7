kind = "block"
kit = "sky130hd"
cells = 37000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 1.5

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_map"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_pix"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_map"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "pixel_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "pixel_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_pixel_rate_pct"
min = 100

[[goal]]
figure = "bench_pixel_latency"
max = 7

[[goal]]
figure = "decode_lane_clocks"
value = "bench_decode_clocks * bench_decode_lanes"
max = 6804

# revision A's outline less a north strip of one tenth of its free area (1,323,969 um2),
# and no smaller than 48% utilization of the free core area allows
[[goal]]
figure = "die_area_um2"
min = 3927700
max = 3933543
