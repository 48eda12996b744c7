{
  "top": "demura",
  "files": [
    "rtl/demura_pkg.sv",
    "rtl/demura.sv",
    "rtl/demura_bank_port.sv",
    "rtl/demura_bank_ram.sv",
    "rtl/demura_clock_gate.sv",
    "rtl/demura_config.sv",
    "rtl/demura_correction_reader.sv",
    "rtl/demura_decode_lane.sv",
    "rtl/demura_decoder.sv",
    "rtl/demura_dispatcher.sv",
    "rtl/demura_interp_lane.sv",
    "rtl/demura_line_control.sv",
    "rtl/demura_lut_loader.sv",
    "rtl/demura_lut_ram.sv",
    "rtl/demura_packet_parser.sv",
    "rtl/demura_receiver.sv",
    "rtl/demura_reset_sync.sv",
    "rtl/demura_stream_fifo.sv",
    "rtl/demura_sync.sv",
    "rtl/demura_write_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_map",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_map_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demura_tb",
    "files": [
      "tb/demura_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=reset_pix",
      "+test=reset_map",
      "+test=reset_min",
      "+test=stream_error",
      "+test=headerlike",
      "+test=late_line",
      "+test=underrun",
      "+test=noconfig",
      "+test=bigblocks",
      "+test=line_outside_frame,extra_lines,short_blanking,late_header,trailing_lines,late_header_sof"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/demura_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/demura_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
