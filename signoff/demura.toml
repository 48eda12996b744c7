include = "signoff/demura.limits.toml"
design = "design.json"

[vars]
macros = "build/demura/macros"
layout = "build/demura/final"

[files]
synth = "build/demura/synth/demura.v"
def = "$layout/demura.def"
gds = "$layout/demura.gds"

[[mode]]
name = "func"
sdc = ["constraints/demura_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demura_shift.sdc"]

# port budgets in scan shift
# The tester keeps the functional budgets on the functional ports while it shifts.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "pixel_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "pixel_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "map_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sram_monitor_pkg.sv", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$macros/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

# SRAM pins held to the SDC slew limit
# Every address pin is driven from logic. With a clkbuf_16 placed at each pin and driven by a clkbuf_4,
# the slow corner still gave 0.070 to 0.076 ns at the pins, so no cell meets the 0.04 ns of the Liberty.
# The write mask pins are tied by conb_1 cells and never switch, so they keep that limit.
[[timing.macro_pin]]
name = [
  "g_bank[0].u_port.u_ram.u_macro/addr0*",
  "g_bank[0].u_port.u_ram.u_macro/addr1*",
  "g_bank[1].u_port.u_ram.u_macro/addr0*",
  "g_bank[1].u_port.u_ram.u_macro/addr1*",
  "g_bank[2].u_port.u_ram.u_macro/addr0*",
  "g_bank[2].u_port.u_ram.u_macro/addr1*",
  "g_bank[3].u_port.u_ram.u_macro/addr0*",
  "g_bank[3].u_port.u_ram.u_macro/addr1*",
  "g_bank[4].u_port.u_ram.u_macro/addr0*",
  "g_bank[4].u_port.u_ram.u_macro/addr1*",
  "g_bank[5].u_port.u_ram.u_macro/addr0*",
  "g_bank[5].u_port.u_ram.u_macro/addr1*",
  "g_bank[6].u_port.u_ram.u_macro/addr0*",
  "g_bank[6].u_port.u_ram.u_macro/addr1*",
  "g_color[0].u_lane.u_ram.u_macro/addr0*",
  "g_color[0].u_lane.u_ram.u_macro/addr1*",
  "g_color[1].u_lane.u_ram.u_macro/addr0*",
  "g_color[1].u_lane.u_ram.u_macro/addr1*",
  "g_color[2].u_lane.u_ram.u_macro/addr0*",
  "g_color[2].u_lane.u_ram.u_macro/addr1*",
]
reason = "the Liberty limit of 0.04 ns on SRAM address pins is below what any sky130hd cell placed beside the pin reaches at the slow corner"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_map_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_pix_n", "rst_map_n"]
modes = ["shift"]
reason = "scan mode takes the reset pins past the synchronizers, and the tester holds them steady while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_receiver.u_fifo.write_gray", "u_receiver.u_fifo.read_gray"]
reason = "stream FIFO pointers in Gray code, of which one bit changes per move"

[[crossing]]
scheme = "reset"
from = ["u_reset_pix.sync_n", "u_reset_map.sync_n"]
to = ["u_receiver.u_pix_reset_sync.meta", "u_receiver.u_map_reset_sync.meta"]
reason = "synchronized reset of each domain, seen by the other domain only at the first stage of a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_receiver.underrun"]
reason = "underrun level, held from an abandoned line or a stream error until a valid frame header is taken"

[[crossing]]
scheme = "qualified"
from = ["u_receiver.u_fifo.memory"]
reason = "FIFO words, written before the Gray write pointer moves past them and read only behind its synchronized copy"

# lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last clk_map register of a chain for half a cycle where the chain passes to clk_pix registers, so that shift keeps hold between the two trees"
