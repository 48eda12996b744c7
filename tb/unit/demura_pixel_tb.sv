`timescale 1ns / 1ps

module demura_pixel_tb;

  localparam int BANKS = 7;
  localparam int COLUMNS = 720;
  localparam int LINE_TIME = 1185;
  localparam int LATENCY = 7;
  localparam int FRAME_A_SOF = 7000;
  localparam int FRAME_A_LINES = 4;
  localparam int FRAME_B_SOF = FRAME_A_SOF + FRAME_A_LINES * LINE_TIME + 3000;
  localparam int FRAME_B_LINES = 3;
  localparam int WATCHDOG = FRAME_B_SOF + FRAME_B_LINES * LINE_TIME + 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #6.25 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // receiver side
  logic        frame_take = 1'b0;
  logic [11:0] frame_lines = '0;
  logic        header_held = 1'b0;
  logic [11:0] held_lines = '0;
  logic [89:0] gray_shadow;
  logic        gray_valid = 1'b1;
  logic        step_valid = 1'b1;
  logic [2:0]  lut_valid = 3'b000;
  logic [2:0]  lut_write = 3'b000;
  logic [9:0]  lut_address = '0;
  logic [7:0]  lut_data = '0;
  logic        vblank;
  logic        line_abandon;

  // decoder side
  logic        claim_valid = 1'b0;
  logic [10:0] claim_line = '0;
  logic [1:0]  write_valid = '0;
  logic [1:0]  write_half = '0;
  logic [5:0]  write_bank = '0;
  logic [17:0] write_row = '0;
  logic [63:0] write_data = '0;
  logic [1:0]  half_free;
  logic [1:0]  half_open;
  logic [21:0] half_line;
  logic        abandon_valid;
  logic [10:0] abandon_line;

  // pixel ports
  logic        pixel_in_valid = 1'b0;
  logic        pixel_in_sol = 1'b0;
  logic        pixel_in_sof = 1'b0;
  logic [29:0] pixel_in_rgb = '0;
  logic        pixel_out_valid;
  logic        pixel_out_sol;
  logic        pixel_out_sof;
  logic [29:0] pixel_out_rgb;

  // internal nets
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

  demura_line_control u_line_control (
    .clk(clk),
    .rst_n(rst_n),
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

  demura_correction_reader u_reader (
    .clk(clk),
    .rst_n(rst_n),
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

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    demura_bank_port #(
      .BANK(b)
    ) u_port (
      .clk(clk),
      .rst_n(rst_n),
      .write_valid(write_valid),
      .write_bank(write_bank),
      .write_row(write_row),
      .write_data(write_data),
      .read_enable(read_enable[b]),
      .read_row(read_row[9*b +: 9]),
      .read_return(read_return[16*b +: 16])
    );
  end

  for (genvar c = 0; c < 3; c++) begin : g_color
    demura_interp_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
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

  // map content and configuration
  function automatic logic [31:0] map_word(int frame, int line, int array, int group);
    logic [31:0] value;
    value = 32'(frame * 7919 + line * 104729 + array * 1299709 + group * 15485863);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int gray(int color, int plane);
    int levels [3];
    levels = '{100, 420, 810};
    return levels[plane] + 9 * color;
  endfunction

  function automatic logic [7:0] lut_weight(int color, int code);
    return 8'((code * 7 + color * 50) % 256);
  endfunction

  function automatic logic [9:0] expected_code(int frame, int line, int column, int color, int code,
                                                bit corrected);
    int d [3];
    int w;
    int corr;
    int total;
    if (!corrected) begin
      return 10'(code);
    end
    for (int p = 0; p < 3; p++) begin
      d[p] = int'($signed(map_word(frame, line, 3 * color + p, column / 4)[8 * (column % 4) +: 8]));
    end
    w = int'(lut_weight(color, code));
    if (code >= gray(color, 2)) begin
      corr = d[2];
    end else if (code >= gray(color, 1)) begin
      corr = d[1] + ((d[2] - d[1]) * w + 128 >>> 8);
    end else if (code >= gray(color, 0)) begin
      corr = d[0] + ((d[1] - d[0]) * w + 128 >>> 8);
    end else begin
      corr = d[0];
    end
    total = code + corr;
    if (total < 0) begin
      total = 0;
    end
    if (total > 1023) begin
      total = 1023;
    end
    return 10'(total);
  endfunction

  function automatic logic [29:0] pixel_value(int frame, int line, int column);
    logic [31:0] value;
    value = map_word(frame + 11, line, 9, column);
    // every tenth pixel sits at an end of the range to exercise the clamp
    if (column % 10 == 3) begin
      value[29:20] = 10'd1020;
      value[9:0] = 10'd2;
    end
    return value[29:0];
  endfunction

  initial begin
    for (int c = 0; c < 3; c++) begin
      for (int p = 0; p < 3; p++) begin
        gray_shadow[30*c + 10*p +: 10] = 10'(gray(c, p));
      end
    end
  end

  // scoreboard
  typedef struct {
    int          capture;
    logic [29:0] value;
  } expect_t;

  expect_t expected [$];
  int      checked = 0;
  int      abandons [$];

  always @(negedge clk) begin
    if (rst_n) begin
      if (pixel_out_valid) begin
        if (expected.size() == 0) begin
          $display("unexpected pixel at cycle %0d", cycle);
          errors++;
        end else begin
          if (cycle != expected[0].capture + LATENCY) begin
            $display("latency %0d at cycle %0d", cycle - expected[0].capture, cycle);
            errors++;
          end
          if (pixel_out_rgb != expected[0].value) begin
            if (errors < 20) begin
              $display("pixel %0d: got %h expected %h at cycle %0d", checked, pixel_out_rgb,
                       expected[0].value, cycle);
            end
            errors++;
          end
          void'(expected.pop_front());
          checked++;
        end
      end else if (pixel_out_rgb != '0) begin
        $display("pixel_out_rgb not zero without valid at cycle %0d", cycle);
        errors++;
      end
    end
  end

  always @(negedge clk) begin
    if (abandon_valid) begin
      abandons.push_back(int'(abandon_line));
      if (!line_abandon) begin
        $display("abandon_valid without line_abandon at cycle %0d", cycle);
        errors++;
      end
    end
  end

  // decoder model
  task automatic write_line(int frame, int line, int finish);
    int half;
    int index;
    half = line % 2;
    wait (half_free[half]);
    @(negedge clk);
    claim_valid = 1'b1;
    claim_line = 11'(line);
    @(negedge clk);
    claim_valid = 1'b0;
    @(negedge clk);
    if (!half_open[half] || half_line[11*half +: 11] != 11'(line)) begin
      $display("claim of line %0d not taken", line);
      errors++;
    end
    while (cycle + 811 < finish) begin
      @(negedge clk);
    end
    for (int pair = 0; pair < 810; pair++) begin
      for (int bus = 0; bus < 2; bus++) begin
        int array;
        int group;
        index = 1620 * half + 2 * pair + bus;
        array = (2 * pair + bus) / 180;
        group = (2 * pair + bus) % 180;
        write_valid[bus] = 1'b1;
        write_half[bus] = 1'(half);
        write_bank[3*bus +: 3] = 3'(index % BANKS);
        write_row[9*bus +: 9] = 9'(index / BANKS);
        write_data[32*bus +: 32] = map_word(frame, line, array, group);
      end
      @(negedge clk);
    end
    write_valid = '0;
  endtask

  task automatic late_claim(int line);
    wait (half_free[line % 2]);
    @(negedge clk);
    claim_valid = 1'b1;
    claim_line = 11'(line);
    @(negedge clk);
    claim_valid = 1'b0;
    repeat (2) @(negedge clk);
    if (!half_free[line % 2]) begin
      $display("claim of abandoned line %0d was taken", line);
      errors++;
    end
  endtask

  task automatic wait_cycle(int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic take_frame(int lines);
    if (!vblank) begin
      $display("frame taken outside blanking at cycle %0d", cycle);
      errors++;
    end
    frame_lines = 12'(lines);
    frame_take = 1'b1;
    @(negedge clk);
    frame_take = 1'b0;
  endtask

  initial begin
    wait (rst_n);
    @(negedge clk);

    // loader
    for (int c = 0; c < 3; c++) begin
      for (int code = 0; code < 1024; code++) begin
        lut_write = 3'b001 << c;
        lut_address = 10'(code);
        lut_data = lut_weight(c, code);
        @(negedge clk);
      end
    end
    lut_write = '0;
    lut_valid = 3'b111;

    // frame a: line 2 arrives after its sol and is abandoned
    take_frame(FRAME_A_LINES);
    write_line(0, 0, 0);
    write_line(0, 1, 0);
    wait_cycle(FRAME_A_SOF + 2 * LINE_TIME + 50);
    late_claim(2);
    write_line(0, 3, 0);

    // frame b: line 1 completes 9 clocks before its sol, line 2 completes 60 clocks before
    wait_cycle(FRAME_B_SOF - 2500);
    take_frame(FRAME_B_LINES);
    write_line(1, 0, 0);
    write_line(1, 1, FRAME_B_SOF + LINE_TIME - 9);
    write_line(1, 2, FRAME_B_SOF + 2 * LINE_TIME - 60);
  end

  // pixel source
  task automatic send_frame(int frame, int sof, int lines, bit corrected [4]);
    for (int line = 0; line < lines; line++) begin
      wait_cycle(sof + line * LINE_TIME - 1);
      for (int column = 0; column < COLUMNS; column++) begin
        expect_t item;
        logic [29:0] value;
        // a short gap inside the line
        if (column == 200) begin
          pixel_in_valid = 1'b0;
          repeat (3) @(negedge clk);
        end
        value = pixel_value(frame, line, column);
        pixel_in_valid = 1'b1;
        pixel_in_sol = (column == 0);
        pixel_in_sof = (column == 0 && line == 0);
        pixel_in_rgb = value;
        item.capture = cycle + 1;
        for (int c = 0; c < 3; c++) begin
          item.value[20-10*c +: 10] = expected_code(frame, line, column, c, int'(value[20-10*c +: 10]),
                                                    corrected[line]);
        end
        expected.push_back(item);
        @(negedge clk);
      end
      pixel_in_valid = 1'b0;
      pixel_in_sol = 1'b0;
      pixel_in_sof = 1'b0;
      pixel_in_rgb = '0;
    end
  endtask

  initial begin
    bit corrected_a [4];
    bit corrected_b [4];
    corrected_a = '{1'b1, 1'b1, 1'b0, 1'b1};
    corrected_b = '{1'b1, 1'b0, 1'b1, 1'b0};
    wait (rst_n);
    send_frame(0, FRAME_A_SOF, FRAME_A_LINES, corrected_a);
    wait_cycle(FRAME_A_SOF + FRAME_A_LINES * LINE_TIME);
    if (!vblank) begin
      $display("no blanking after frame a");
      errors++;
    end
    send_frame(1, FRAME_B_SOF, FRAME_B_LINES, corrected_b);
    repeat (20) @(negedge clk);

    if (checked != COLUMNS * (FRAME_A_LINES + FRAME_B_LINES)) begin
      $display("checked %0d pixels", checked);
      errors++;
    end
    if (abandons.size() != 2 || abandons[0] != 2 || abandons[1] != 1) begin
      $display("abandoned lines %p, expected line 2 of frame a and line 1 of frame b", abandons);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // reset and watchdog
  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    wait (cycle == WATCHDOG);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $fatal(1);
  end

endmodule
