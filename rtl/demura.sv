module demura (
  input  logic        clk_pix,
  input  logic        clk_map,
  input  logic        rst_pix_n,
  input  logic        rst_map_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [29:0] pixel_in_rgb,
  input  logic        pixel_in_valid,
  input  logic        pixel_in_sol,
  input  logic        pixel_in_sof,
  output logic [29:0] pixel_out_rgb,
  output logic        pixel_out_valid,
  output logic        pixel_out_sol,
  output logic        pixel_out_sof,
  input  logic [31:0] map_data,
  input  logic        map_valid,
  output logic        map_ready,
  output logic        map_underrun
);

  localparam int BANKS = demura_pkg::BANKS;

  logic         rst_pix_sync_n;
  logic         rst_map_sync_n;
  logic         rst_fifo_pix_n;
  logic         rst_fifo_map_n;
  logic         rst_both_n;

  logic         pay_valid;
  logic [31:0]  pay_data;
  logic         pay_first;
  logic         pay_last;
  logic [10:0]  pay_line;
  logic         pay_ready;
  logic         pay_abort;
  logic         frame_take;
  logic [11:0]  frame_lines;
  logic         header_held;
  logic [11:0]  held_lines;
  logic         vblank;
  logic         take_window;
  logic [89:0]  gray_shadow;
  logic         gray_valid;
  logic [71:0]  step;
  logic         step_valid;
  logic [2:0]   lut_valid;
  logic [2:0]   lut_write;
  logic [9:0]   lut_address;
  logic [7:0]   lut_data;
  logic         line_abandon;

  logic [1:0]   half_free;
  logic         claim_valid;
  logic [10:0]  claim_line;
  logic [1:0]   half_open;
  logic [21:0]  half_line;
  logic         abandon_valid;
  logic [10:0]  abandon_line;
  logic [1:0]   write_valid;
  logic [1:0]   write_half;
  logic [5:0]   write_bank;
  logic [17:0]  write_row;
  logic [63:0]  write_data;

  logic [1:0]   half_complete;
  logic         read_start;
  logic         read_release;
  logic         read_half;
  logic [6:0]   read_enable;
  logic [62:0]  read_row;
  logic [111:0] read_return;
  logic         prefetch_abandon;
  logic [10:0]  prefetch_abandon_line;
  logic         prefetch_consume;
  logic [1:0]   prefetch_byte;
  logic         prefetch_full;
  logic [10:0]  prefetch_line;
  logic [71:0]  correction;

  logic         lane_enable;
  logic         lane_output_valid;
  logic         pixel_correct;
  logic [89:0]  gray_level;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  assign rst_both_n = rst_pix_n || rst_map_n;

  demura_reset_sync u_reset_pix (
    .clk(clk_pix),
    .rst_in_n(rst_pix_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_pix_sync_n)
  );

  demura_reset_sync u_reset_map (
    .clk(clk_map),
    .rst_in_n(rst_map_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_map_sync_n)
  );

  demura_reset_sync u_reset_fifo_pix (
    .clk(clk_pix),
    .rst_in_n(rst_both_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_fifo_pix_n)
  );

  demura_reset_sync u_reset_fifo_map (
    .clk(clk_map),
    .rst_in_n(rst_both_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_fifo_map_n)
  );

  // map stream and decode
  demura_receiver u_receiver (
    .clk_map(clk_map),
    .rst_map_n(rst_map_sync_n),
    .rst_fifo_map_n(rst_fifo_map_n),
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_sync_n),
    .rst_fifo_pix_n(rst_fifo_pix_n),
    .map_data(map_data),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map_underrun(map_underrun),
    .pay_valid(pay_valid),
    .pay_data(pay_data),
    .pay_first(pay_first),
    .pay_last(pay_last),
    .pay_line(pay_line),
    .pay_ready(pay_ready),
    .pay_abort(pay_abort),
    .frame_take(frame_take),
    .frame_lines(frame_lines),
    .header_held(header_held),
    .held_lines(held_lines),
    .vblank(vblank),
    .take_window(take_window),
    .gray_shadow(gray_shadow),
    .gray_valid(gray_valid),
    .step(step),
    .step_valid(step_valid),
    .lut_valid(lut_valid),
    .lut_write(lut_write),
    .lut_address(lut_address),
    .lut_data(lut_data),
    .line_abandon(line_abandon)
  );

  demura_decoder u_decoder (
    .clk(clk_pix),
    .rst_n(rst_pix_sync_n),
    .scan_en(scan_en),
    .pay_valid(pay_valid),
    .pay_data(pay_data),
    .pay_first(pay_first),
    .pay_last(pay_last),
    .pay_line(pay_line),
    .pay_ready(pay_ready),
    .pay_abort(pay_abort),
    .frame_take(frame_take),
    .step(step),
    .half_free(half_free),
    .claim_valid(claim_valid),
    .claim_line(claim_line),
    .half_open(half_open),
    .half_line(half_line),
    .abandon_valid(abandon_valid),
    .abandon_line(abandon_line),
    .write_valid(write_valid),
    .write_half(write_half),
    .write_bank(write_bank),
    .write_row(write_row),
    .write_data(write_data)
  );

  // line buffer
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    demura_bank_port #(
      .BANK(b)
    ) u_port (
      .clk(clk_pix),
      .rst_n(rst_pix_sync_n),
      .write_valid(write_valid),
      .write_bank(write_bank),
      .write_row(write_row),
      .write_data(write_data),
      .read_enable(read_enable[b]),
      .read_row(read_row[9*b +: 9]),
      .read_return(read_return[16*b +: 16])
    );
  end

  demura_correction_reader u_reader (
    .clk(clk_pix),
    .rst_n(rst_pix_sync_n),
    .frame_take(frame_take),
    .half_complete(half_complete),
    .half_line(half_line),
    .read_start(read_start),
    .read_release(read_release),
    .read_half(read_half),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_return(read_return),
    .prefetch_abandon(prefetch_abandon),
    .prefetch_abandon_line(prefetch_abandon_line),
    .prefetch_consume(prefetch_consume),
    .prefetch_byte(prefetch_byte),
    .prefetch_full(prefetch_full),
    .prefetch_line(prefetch_line),
    .correction(correction)
  );

  // pixel side
  demura_line_control u_line_control (
    .clk(clk_pix),
    .rst_n(rst_pix_sync_n),
    .pixel_in_valid(pixel_in_valid),
    .pixel_in_sol(pixel_in_sol),
    .pixel_in_sof(pixel_in_sof),
    .pixel_out_valid(pixel_out_valid),
    .pixel_out_sol(pixel_out_sol),
    .pixel_out_sof(pixel_out_sof),
    .lane_enable(lane_enable),
    .lane_output_valid(lane_output_valid),
    .pixel_correct(pixel_correct),
    .gray_level(gray_level),
    .frame_take(frame_take),
    .frame_lines(frame_lines),
    .header_held(header_held),
    .held_lines(held_lines),
    .gray_shadow(gray_shadow),
    .gray_valid(gray_valid),
    .step_valid(step_valid),
    .lut_valid(lut_valid),
    .vblank(vblank),
    .take_window(take_window),
    .line_abandon(line_abandon),
    .half_free(half_free),
    .half_open(half_open),
    .half_line(half_line),
    .claim_valid(claim_valid),
    .claim_line(claim_line),
    .abandon_valid(abandon_valid),
    .abandon_line(abandon_line),
    .write_valid(write_valid),
    .write_half(write_half),
    .half_complete(half_complete),
    .read_start(read_start),
    .read_release(read_release),
    .read_half(read_half),
    .prefetch_abandon(prefetch_abandon),
    .prefetch_abandon_line(prefetch_abandon_line),
    .prefetch_consume(prefetch_consume),
    .prefetch_byte(prefetch_byte),
    .prefetch_full(prefetch_full),
    .prefetch_line(prefetch_line)
  );

  // red is color 0 in the top bits
  for (genvar c = 0; c < 3; c++) begin : g_color
    demura_interp_lane u_lane (
      .clk(clk_pix),
      .rst_n(rst_pix_sync_n),
      .scan_en(scan_en),
      .enable(lane_enable),
      .pixel_code(pixel_in_rgb[20-10*c +: 10]),
      .pixel_correct(pixel_correct),
      .correction(correction[24*c +: 24]),
      .gray_level(gray_level[30*c +: 30]),
      .output_valid(lane_output_valid),
      .corrected_code(pixel_out_rgb[20-10*c +: 10]),
      .lut_write(lut_write[c]),
      .lut_address(lut_address),
      .lut_data(lut_data)
    );
  end

  // lut writes only in vertical blanking, while no pixel uses the weights
  assert property (@(posedge clk_pix) disable iff (!rst_pix_sync_n) (|lut_write) |-> vblank);

endmodule
