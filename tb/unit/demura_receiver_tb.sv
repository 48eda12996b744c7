module demura_receiver_tb;

  import demura_pkg::*;

  logic        clk_map;
  logic        clk_pix;
  logic        rst_map_pin;
  logic        rst_pix_pin;
  logic        rst_map_n;
  logic        rst_pix_n;
  logic        rst_fifo_map_n;
  logic        rst_fifo_pix_n;
  logic [31:0] map_data;
  logic        map_valid;
  logic        map_ready;
  logic        map_underrun;
  logic        pay_valid;
  logic [31:0] pay_data;
  logic        pay_first;
  logic        pay_last;
  logic [10:0] pay_line;
  logic        pay_ready;
  logic        pay_abort;
  logic        frame_take;
  logic [11:0] frame_lines;
  logic        header_held;
  logic [11:0] held_lines;
  logic        vblank;
  logic [89:0] gray_shadow;
  logic        gray_valid;
  logic [71:0] step;
  logic        step_valid;
  logic [2:0]  lut_valid;
  logic [2:0]  lut_write;
  logic [9:0]  lut_address;
  logic [7:0]  lut_data;
  logic        line_abandon;

  // clocks
  initial begin
    clk_pix = 1'b0;
    forever #6.25 clk_pix = ~clk_pix;
  end

  initial begin
    clk_map = 1'b0;
    #1.7;
    forever #5.0 clk_map = ~clk_map;
  end

  // resets as the top makes them
  demura_reset_sync u_map_reset (
    .clk(clk_map),
    .rst_in_n(rst_map_pin),
    .scan_mode(1'b0),
    .rst_out_n(rst_map_n)
  );

  demura_reset_sync u_pix_reset (
    .clk(clk_pix),
    .rst_in_n(rst_pix_pin),
    .scan_mode(1'b0),
    .rst_out_n(rst_pix_n)
  );

  demura_reset_sync u_fifo_map_reset (
    .clk(clk_map),
    .rst_in_n(rst_map_pin || rst_pix_pin),
    .scan_mode(1'b0),
    .rst_out_n(rst_fifo_map_n)
  );

  demura_reset_sync u_fifo_pix_reset (
    .clk(clk_pix),
    .rst_in_n(rst_map_pin || rst_pix_pin),
    .scan_mode(1'b0),
    .rst_out_n(rst_fifo_pix_n)
  );

  demura_receiver dut (
    .clk_map(clk_map),
    .rst_map_n(rst_map_n),
    .rst_fifo_map_n(rst_fifo_map_n),
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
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
    .take_window(vblank),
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

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("error at %t: %s", $time, message);
  endtask

  task automatic stage(input string name);
    $display("%t: %s", $time, name);
  endtask

  // stream contents
  function automatic logic [31:0] payload_word(input int seed, input int index);
    logic [31:0] word;
    word = 32'(seed) * 32'h9E37_79B1 + 32'(index) * 32'h85EB_CA6B;
    word = word ^ (word >> 15);
    // one line carries the sync word as plain payload
    if (seed == 101 && index == 5) begin
      word = SYNC_WORD;
    end
    return word;
  endfunction

  function automatic logic [7:0] lut_byte(input int color, input int seed, input int entry);
    return 8'((entry * 7 + seed * 13 + color * 31) ^ (entry >> 3));
  endfunction

  function automatic logic [31:0] info_word(input int lines, input int frame);
    return {4'hF, 12'(lines), 16'(frame)};
  endfunction

  logic [31:0] send_queue[$];
  logic [31:0] accepted_log[$];
  int          send_gap = 10;

  task automatic push_header(input int lines, input int frame);
    logic [31:0] info;
    info = info_word(lines, frame);
    send_queue.push_back(SYNC_WORD);
    send_queue.push_back(info);
    send_queue.push_back(~{info[15:0], info[31:16]});
  endtask

  logic [29:0] gray_words [3];
  logic [23:0] step_words [3];

  task automatic push_gray(input int seed);
    send_queue.push_back({TYPE_GRAY, 12'd0, 16'd3});
    for (int color = 0; color < 3; color++) begin
      gray_words[color] = 30'(payload_word(seed, color));
      send_queue.push_back({2'b00, gray_words[color]});
    end
  endtask

  task automatic push_steps(input int seed);
    send_queue.push_back({TYPE_STEP, 12'd0, 16'd3});
    for (int color = 0; color < 3; color++) begin
      step_words[color] = 24'(payload_word(seed, color));
      send_queue.push_back({8'h00, step_words[color]});
    end
  endtask

  int lut_seed [3];

  task automatic push_lut(input int color, input int seed);
    lut_seed[color] = seed;
    send_queue.push_back({TYPE_LUT, 12'(color), 16'd256});
    for (int word = 0; word < 256; word++) begin
      send_queue.push_back({lut_byte(color, seed, 4 * word + 3), lut_byte(color, seed, 4 * word + 2),
                            lut_byte(color, seed, 4 * word + 1), lut_byte(color, seed, 4 * word)});
    end
  endtask

  int expected_number[$];
  int expected_seed[$];
  int expected_length[$];

  task automatic push_line(input int number, input int length, input int seed, input bit expect_line);
    send_queue.push_back({TYPE_LINE, 12'(number), 16'(length)});
    for (int index = 0; index < length; index++) begin
      send_queue.push_back(payload_word(seed, index));
    end
    if (expect_line) begin
      expected_number.push_back(number);
      expected_seed.push_back(seed);
      expected_length.push_back(length);
    end
  endtask

  bit checks_on = 1'b0;

  // after a reset, the first word accepted with both pins high is the next
  // word allowed out of the fifo
  bit barrier_pending = 1'b0;
  int read_mark = 0;

  // map sender
  always @(posedge clk_map or negedge rst_map_pin) begin
    if (!rst_map_pin) begin
      map_valid <= 1'b0;
    end else begin
      if (map_valid && map_ready) begin
        if (barrier_pending && rst_pix_pin) begin
          barrier_pending = 1'b0;
          read_mark = accepted_log.size();
        end
        accepted_log.push_back(map_data);
      end
      if (!map_valid || map_ready) begin
        if (send_queue.size() > 0 && $urandom_range(99) >= send_gap) begin
          map_data <= send_queue.pop_front();
          map_valid <= 1'b1;
        end else begin
          map_valid <= 1'b0;
        end
      end
    end
  end

  // fifo order, and no word out after a reset. the clk_pix side sees a
  // clk_map reset through a synchronizer, so words in order may still leave
  // at the first three clk_pix edges after its assertion.
  int map_reset_edges = 4;

  always @(negedge rst_map_pin or negedge rst_pix_pin) begin
    barrier_pending = 1'b1;
    if (!rst_map_pin && rst_pix_pin) begin
      map_reset_edges = 0;
    end else begin
      map_reset_edges = 4;
    end
  end

  always @(posedge clk_pix) begin
    if (map_reset_edges < 4) begin
      map_reset_edges++;
    end
    if (checks_on && dut.word_valid && dut.word_pop) begin
      if (barrier_pending && map_reset_edges > 3) begin
        fail("a word left the fifo after a reset");
      end else if (read_mark >= accepted_log.size()) begin
        fail("the fifo gave a word that was never accepted");
      end else if (accepted_log[read_mark] !== dut.word_data) begin
        fail($sformatf("fifo word %0d is %h, expected %h", read_mark, dut.word_data, accepted_log[read_mark]));
      end
      read_mark++;
    end
  end

  // payload consumer
  int          pay_stall = 20;
  int          lines_received = 0;
  int          aborts = 0;
  int          line_word_count = 0;
  bit          in_line = 1'b0;
  int          current_number;
  logic [31:0] line_words[$];
  longint      pix_cycle = 0;
  longint      first_cycle;
  longint      line_cycles;

  always @(posedge clk_pix) begin
    if (!rst_pix_n || !checks_on) begin
      in_line = 1'b0;
      line_words.delete();
    end else begin
      if (pay_valid && pay_ready) begin
        if (pay_first) begin
          first_cycle = pix_cycle;
          in_line = 1'b1;
          current_number = int'(pay_line);
          line_words.delete();
        end else if (!in_line) begin
          fail("payload word outside a line");
        end else if (int'(pay_line) != current_number) begin
          fail("pay_line changed inside a line");
        end
        line_words.push_back(pay_data);
        line_word_count = line_words.size();
        if (pay_last && in_line) begin
          line_cycles = pix_cycle - first_cycle + 1;
          in_line = 1'b0;
          if (expected_number.size() == 0) begin
            fail($sformatf("unexpected line %0d", current_number));
          end else begin
            if (current_number != expected_number[0]) begin
              fail($sformatf("line %0d arrived, expected %0d", current_number, expected_number[0]));
            end
            if (line_words.size() != expected_length[0]) begin
              fail($sformatf("line %0d has %0d words", current_number, line_words.size()));
            end
            for (int index = 0; index < line_words.size(); index++) begin
              if (line_words[index] !== payload_word(expected_seed[0], index)) begin
                fail($sformatf("line %0d word %0d is %h", current_number, index, line_words[index]));
                break;
              end
            end
            void'(expected_number.pop_front());
            void'(expected_seed.pop_front());
            void'(expected_length.pop_front());
          end
          lines_received++;
        end
      end
      if (pay_abort) begin
        aborts++;
        in_line = 1'b0;
        line_words.delete();
      end
    end
    pay_ready <= $urandom_range(99) >= pay_stall;
    pix_cycle++;
  end

  // frame takes
  int takes = 0;
  int stream_errors = 0;
  bit vblank_seen = 1'b0;

  always @(posedge clk_pix) begin
    if (checks_on && frame_take) begin
      takes++;
      if (!vblank_seen) begin
        fail("frame header taken outside blanking");
      end
    end
    if (checks_on && dut.stream_error) begin
      stream_errors++;
    end
    vblank_seen = vblank;
  end

  // lut writes
  logic [7:0] lut_model [3][1024];
  int         lut_writes [3] = '{0, 0, 0};

  always @(posedge clk_pix) begin
    if (checks_on && lut_write != 3'b000 && !vblank) begin
      fail("lut write outside blanking");
    end
    if ($countones(lut_write) > 1) begin
      fail("lut write to two colors");
    end
    for (int color = 0; color < 3; color++) begin
      if (checks_on && lut_write[color]) begin
        lut_model[color][lut_address] = lut_data;
        lut_writes[color]++;
      end
    end
  end

  // map_ready during resets
  int pix_reset_edges = 0;

  always @(posedge clk_map) begin
    if (!rst_pix_pin) begin
      pix_reset_edges++;
    end else begin
      pix_reset_edges = 0;
    end
  end

  always @(negedge clk_map) begin
    if (checks_on && map_ready && pix_reset_edges >= 3) begin
      fail("map_ready high three clk_map edges into a clk_pix reset");
    end
    if (checks_on && map_ready && !rst_map_pin) begin
      fail("map_ready high in a clk_map reset");
    end
  end

  // map_underrun follows the clk_pix level within four clk_map edges
  int underrun_edges = 0;
  bit underrun_last = 1'b0;

  always @(posedge clk_map) begin
    if (dut.underrun != underrun_last || !rst_map_n) begin
      underrun_edges = 0;
    end else begin
      underrun_edges++;
    end
    underrun_last = dut.underrun;
    if (checks_on && underrun_edges >= 4 && map_underrun != dut.underrun) begin
      fail("map_underrun does not follow the underrun level");
    end
  end

  // checks
  task automatic check_config(input bit lut_expected [3]);
    logic [89:0] gray_expected;
    logic [71:0] step_expected;
    gray_expected = {gray_words[2], gray_words[1], gray_words[0]};
    step_expected = {step_words[2], step_words[1], step_words[0]};
    if (!gray_valid || gray_shadow !== gray_expected) begin
      fail("gray levels");
    end
    if (!step_valid || step !== step_expected) begin
      fail("quantizer steps");
    end
    for (int color = 0; color < 3; color++) begin
      if (lut_expected[color]) begin
        if (!lut_valid[color]) begin
          fail($sformatf("lut %0d not valid", color));
        end
        for (int entry = 0; entry < 1024; entry++) begin
          if (lut_model[color][entry] !== lut_byte(color, lut_seed[color], entry)) begin
            fail($sformatf("lut %0d entry %0d is %h", color, entry, lut_model[color][entry]));
            break;
          end
        end
      end
    end
  endtask

  task automatic wait_pix(input int count);
    repeat (count) @(posedge clk_pix);
  endtask

  task automatic wait_lines(input int count);
    wait (lines_received >= count);
    wait_pix(2);
  endtask

  // watchdog
  initial begin
    #3ms;
    $display("BENCH FAIL watchdog at %t", $time);
    $fatal(1, "watchdog expired with %0d errors", errors);
  end

  bit all_luts [3] = '{1'b1, 1'b1, 1'b1};
  int lines_before;
  int takes_before;
  int writes_before;
  int gray_writes;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    rst_map_pin = 1'b0;
    rst_pix_pin = 1'b0;
    vblank = 1'b1;
    line_abandon = 1'b0;
    pay_ready = 1'b0;
    map_data = '0;
    map_valid = 1'b0;

    wait_pix(20);
    checks_on = 1'b1;
    #3.1 rst_pix_pin = 1'b1;
    #7.3 rst_map_pin = 1'b1;
    wait (map_ready);
    stage("out of reset");

    // full configuration and four lines
    push_header(4, 1);
    push_gray(1);
    push_steps(2);
    push_lut(0, 11);
    push_lut(1, 12);
    push_lut(2, 13);
    for (int line = 0; line < 4; line++) begin
      push_line(line, 180 + line, 100 + line, 1'b1);
    end
    wait_lines(4);
    stage("frame 1 received");
    if (takes != 1 || frame_lines != 12'd4) begin
      fail("frame 1 not taken");
    end
    check_config(all_luts);

    // header held outside blanking
    @(posedge clk_pix);
    vblank <= 1'b0;
    push_header(2, 2);
    push_line(0, 200, 200, 1'b1);
    push_line(1, 200, 201, 1'b1);
    wait_pix(300);
    if (!header_held || held_lines != 12'd2 || takes != 1) begin
      fail("frame 2 header not held");
    end
    if (lines_received != 4 || in_line || map_ready) begin
      fail("words behind a held header moved");
    end
    @(posedge clk_pix);
    vblank <= 1'b1;
    wait_lines(6);
    stage("frame 2 received after its header was held");
    if (takes != 2 || frame_lines != 12'd2 || header_held) begin
      fail("frame 2 not taken in blanking");
    end
    check_config(all_luts);

    // line number error, false sync, resync
    push_header(3, 3);
    push_line(0, 190, 300, 1'b1);
    push_line(2, 190, 301, 1'b0);
    send_queue.push_back(SYNC_WORD);
    send_queue.push_back(32'h1234_5678);
    send_queue.push_back(SYNC_WORD);
    send_queue.push_back(info_word(2, 4));
    send_queue.push_back(32'h0BAD_0BAD);
    wait (stream_errors == 1);
    wait_pix(20);
    if (!map_underrun) begin
      fail("map_underrun low after a stream error");
    end
    push_header(2, 4);
    push_line(0, 178, 310, 1'b1);
    push_line(1, 178, 311, 1'b1);
    wait_lines(9);
    wait_pix(20);
    stage("resynchronized after a stream error");
    if (takes != 4 || frame_lines != 12'd2 || map_underrun) begin
      fail("frame 4 after resync");
    end

    // configuration after a line, short line, sync before the last line
    push_header(2, 5);
    push_line(0, 180, 320, 1'b1);
    send_queue.push_back({TYPE_GRAY, 12'd0, 16'd3});
    for (int color = 0; color < 3; color++) begin
      send_queue.push_back(32'h0000_0000);
    end
    wait (stream_errors == 2);
    push_header(2, 6);
    send_queue.push_back({TYPE_LINE, 12'd0, 16'd177});
    wait (stream_errors == 3);
    push_header(3, 7);
    push_line(0, 180, 330, 1'b1);
    push_header(1, 8);
    push_line(0, 180, 340, 1'b1);
    wait (stream_errors == 4);
    wait_lines(12);
    stage("configuration, length and sync errors");
    if (takes != 8 || frame_lines != 12'd1) begin
      fail("frames 5 to 8");
    end
    check_config(all_luts);

    // abandoned line sets the underrun level
    push_header(2, 9);
    wait (takes == 9);
    wait_pix(20);
    if (map_underrun) begin
      fail("map_underrun not cleared by a header");
    end
    @(posedge clk_pix);
    line_abandon <= 1'b1;
    @(posedge clk_pix);
    line_abandon <= 1'b0;
    wait_pix(6);
    if (!map_underrun) begin
      fail("map_underrun low after an abandoned line");
    end
    push_line(0, 180, 350, 1'b1);
    push_line(1, 180, 351, 1'b1);
    wait_lines(14);

    // blanking ends inside a lut packet
    push_header(2, 10);
    push_lut(1, 21);
    push_line(0, 180, 360, 1'b1);
    push_line(1, 180, 361, 1'b1);
    writes_before = lut_writes[1];
    wait (lut_writes[1] >= writes_before + 400);
    @(posedge clk_pix);
    vblank <= 1'b0;
    wait_lines(16);
    wait_pix(10);
    stage("lut packet cut by the end of blanking");
    if (lut_valid[1] || !lut_valid[0] || !lut_valid[2]) begin
      fail("lut valid flags after a cut lut packet");
    end
    @(posedge clk_pix);
    vblank <= 1'b1;
    writes_before = lut_writes[1];
    wait_pix(100);
    if (lut_writes[1] != writes_before || lut_valid[1]) begin
      fail("lut writes after the cut");
    end
    push_header(1, 11);
    push_lut(1, 22);
    push_line(0, 180, 370, 1'b1);
    wait_lines(17);
    check_config(all_luts);

    // one word per clk_pix clock from a full fifo
    send_gap = 0;
    pay_stall = 0;
    push_header(1, 12);
    push_line(0, 600, 375, 1'b1);
    wait_lines(18);
    stage($sformatf("600-word line passed in %0d clk_pix clocks", line_cycles));
    if (line_cycles > 602) begin
      fail("fifo read side slower than one word per clock");
    end
    send_gap = 10;
    pay_stall = 20;

    // clk_map reset inside a line packet
    push_header(3, 13);
    push_line(0, 180, 380, 1'b1);
    push_line(1, 400, 381, 1'b0);
    wait (in_line && current_number == 1 && line_word_count > 50);
    #2.3;
    rst_map_pin = 1'b0;
    send_queue.delete();
    #0.1;
    if (map_ready) begin
      fail("map_ready high after rst_map_n");
    end
    wait_pix(20);
    rst_map_pin = 1'b1;
    wait (map_ready);
    stage("clk_map reset inside a line packet");
    if (aborts != 1 || lines_received != 19) begin
      fail($sformatf("line cut by a clk_map reset: %0d aborts, %0d lines", aborts, lines_received));
    end

    // clk_map reset inside a gray packet
    push_header(2, 14);
    send_queue.push_back({TYPE_GRAY, 12'd0, 16'd3});
    send_queue.push_back(32'h0000_0001);
    send_queue.push_back(32'h0000_0002);
    gray_writes = 0;
    while (gray_writes < 2) begin
      @(posedge clk_pix);
      if (dut.gray_write) begin
        gray_writes++;
      end
    end
    #4.4;
    rst_map_pin = 1'b0;
    send_queue.delete();
    wait_pix(20);
    rst_map_pin = 1'b1;
    wait (map_ready);
    wait_pix(10);
    stage("clk_map reset inside a gray packet");
    if (gray_valid || !step_valid || lut_valid != 3'b111) begin
      fail("valid flags after a cut gray packet");
    end
    push_header(2, 15);
    push_gray(6);
    push_line(0, 180, 390, 1'b1);
    push_line(1, 180, 391, 1'b1);
    wait_lines(21);
    check_config(all_luts);

    // clk_pix reset inside a line packet
    push_header(2, 16);
    push_line(0, 400, 400, 1'b0);
    push_line(1, 180, 401, 1'b0);
    push_header(2, 17);
    push_steps(7);
    push_line(0, 180, 410, 1'b1);
    push_line(1, 180, 411, 1'b1);
    wait (in_line && line_word_count > 30);
    #1.9;
    rst_pix_pin = 1'b0;
    #0.1;
    if (gray_valid || step_valid || lut_valid != 3'b000 || header_held || pay_valid) begin
      fail("clk_pix logic not cleared at rst_pix_n");
    end
    takes_before = takes;
    lines_before = lines_received;
    wait_pix(20);
    rst_pix_pin = 1'b1;
    wait (map_ready);
    stage("clk_pix reset inside a line packet");
    wait_lines(lines_before + 2);
    if (takes != takes_before + 1 || frame_lines != 12'd2 || !step_valid || gray_valid) begin
      fail("recovery after a clk_pix reset");
    end

    wait_pix(50);
    if (send_queue.size() != 0 || expected_number.size() != 0) begin
      fail("stream left over at the end");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
