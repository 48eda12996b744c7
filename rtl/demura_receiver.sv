module demura_receiver (
  input  logic        clk_map,
  input  logic        rst_map_n,
  input  logic        rst_fifo_map_n,
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        rst_fifo_pix_n,
  input  logic [31:0] map_data,
  input  logic        map_valid,
  output logic        map_ready,
  output logic        map_underrun,
  output logic        pay_valid,
  output logic [31:0] pay_data,
  output logic        pay_first,
  output logic        pay_last,
  output logic [10:0] pay_line,
  input  logic        pay_ready,
  output logic        pay_abort,
  output logic        frame_take,
  output logic [11:0] frame_lines,
  output logic        header_held,
  output logic [11:0] held_lines,
  input  logic        vblank,
  input  logic        take_window,
  output logic [89:0] gray_shadow,
  output logic        gray_valid,
  output logic [71:0] step,
  output logic        step_valid,
  output logic [2:0]  lut_valid,
  output logic [2:0]  lut_write,
  output logic [9:0]  lut_address,
  output logic [7:0]  lut_data,
  input  logic        line_abandon
);

  logic        pix_seen_running;
  logic        ready_room;
  logic        stage_valid;
  logic [31:0] stage_data;
  logic [4:0]  write_level;
  logic [5:0]  committed;
  logic        map_running;
  logic        map_seen_running;
  logic        pix_running;
  logic        flush;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_pop;
  logic        stream_error;
  logic        underrun;
  logic        gray_clear;
  logic        gray_write;
  logic        gray_set;
  logic        step_clear;
  logic        step_write;
  logic        step_set;
  logic [1:0]  config_index;
  logic        lut_start;
  logic [1:0]  lut_color;
  logic        lut_cut;
  logic        lut_word_valid;
  logic [7:0]  lut_word_index;
  logic        lut_word_ready;
  logic        lut_busy;
  logic [2:0]  lut_set;

  // map port
  demura_sync u_pix_reset_sync (
    .clk(clk_map),
    .rst_n(rst_map_n),
    .async_in(rst_pix_n),
    .sync_out(pix_seen_running)
  );

  // the synchronizer output gates map_ready directly rather than through
  // ready_room, so map_ready falls at the second or third clk_map edge
  assign map_ready = ready_room && pix_seen_running;

  // the room check counts the staged word and a word taken at this edge, so
  // the staged write never finds the memory full
  assign committed = write_level + stage_valid + map_ready;

  always_ff @(posedge clk_map or negedge rst_map_n) begin
    if (!rst_map_n) begin
      ready_room <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      ready_room <= committed < 6'd16;
      stage_valid <= map_valid && map_ready;
    end
  end

  always_ff @(posedge clk_map) begin
    if (map_valid && map_ready) begin
      stage_data <= map_data;
    end
  end

  // stream fifo
  demura_stream_fifo u_fifo (
    .clk_write(clk_map),
    .rst_write_n(rst_fifo_map_n),
    .write_enable(stage_valid),
    .write_data(stage_data),
    .write_level(write_level),
    .clk_read(clk_pix),
    .rst_read_n(rst_fifo_pix_n),
    .flush(flush),
    .read_pop(word_pop),
    .read_valid(word_valid),
    .read_data(word_data)
  );

  // the clk_pix side sees rst_map_n only through this synchronizer: the flush
  // starts two or three clk_pix edges after the assertion, and the parser's
  // restart two edges later discards or cuts any word taken in between
  demura_sync u_map_reset_sync (
    .clk(clk_pix),
    .rst_n(rst_pix_n),
    .async_in(rst_map_n),
    .sync_out(map_running)
  );

  demura_sync u_map_running_sync (
    .clk(clk_pix),
    .rst_n(rst_pix_n),
    .async_in(map_running),
    .sync_out(map_seen_running)
  );

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      pix_running <= 1'b0;
    end else begin
      pix_running <= 1'b1;
    end
  end

  // the flush ends two or three clk_pix edges after the release, before the
  // first new word can be written three clk_map edges after it
  assign flush = !pix_running || !map_running;

  // parser
  demura_packet_parser u_parser (
    .clk(clk_pix),
    .rst_n(rst_pix_n),
    .restart(!map_seen_running),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_pop(word_pop),
    .vblank(take_window),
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
    .stream_error(stream_error),
    .gray_clear(gray_clear),
    .gray_write(gray_write),
    .gray_set(gray_set),
    .step_clear(step_clear),
    .step_write(step_write),
    .step_set(step_set),
    .config_index(config_index),
    .lut_start(lut_start),
    .lut_color(lut_color),
    .lut_cut(lut_cut),
    .lut_word_valid(lut_word_valid),
    .lut_word_index(lut_word_index),
    .lut_word_ready(lut_word_ready),
    .lut_busy(lut_busy)
  );

  // configuration
  demura_config u_config (
    .clk(clk_pix),
    .rst_n(rst_pix_n),
    .gray_clear(gray_clear),
    .gray_write(gray_write),
    .gray_set(gray_set),
    .step_clear(step_clear),
    .step_write(step_write),
    .step_set(step_set),
    .config_index(config_index),
    .config_data(word_data[29:0]),
    .lut_clear(lut_start),
    .lut_clear_color(lut_color),
    .lut_set(lut_set),
    .gray_shadow(gray_shadow),
    .gray_valid(gray_valid),
    .step(step),
    .step_valid(step_valid),
    .lut_valid(lut_valid)
  );

  demura_lut_loader u_lut_loader (
    .clk(clk_pix),
    .rst_n(rst_pix_n),
    .vblank(vblank),
    .packet_start(lut_start),
    .packet_color(lut_color),
    .packet_cut(lut_cut),
    .word_valid(lut_word_valid),
    .word_data(word_data),
    .word_index(lut_word_index),
    .word_ready(lut_word_ready),
    .busy(lut_busy),
    .lut_write(lut_write),
    .lut_address(lut_address),
    .lut_data(lut_data),
    .lut_set(lut_set)
  );

  // underrun
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      underrun <= 1'b0;
    end else if (line_abandon || stream_error) begin
      underrun <= 1'b1;
    end else if (frame_take) begin
      underrun <= 1'b0;
    end
  end

  demura_sync u_underrun_sync (
    .clk(clk_map),
    .rst_n(rst_map_n),
    .async_in(underrun),
    .sync_out(map_underrun)
  );

endmodule
