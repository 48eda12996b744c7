`timescale 1ns/1ps

module demura_decoder_tb;

  parameter int LANES = demura_pkg::LANES;
  localparam int WORDS_PER_HALF = demura_pkg::WORDS_PER_HALF;
  localparam int MAX_WORDS = 4096;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int DECODE_CLOCK_LIMIT = 6804 / LANES;
  localparam int LANE_CLOCKS = 8 * demura_pkg::BLOCKS_PER_LINE / LANES;
  // The last write of a line comes 24 clocks after its last word. The 7
  // clocks beyond that are for blocks still in the bit buffer at that word.
  localparam int PACE_FILL = 30;
  // blocks of each short line in the trials of the arbiter's start; one
  // more than that is 11, which no lane count from 2 to 8 divides
  localparam int SHORT_BLOCKS = 10;

  localparam int TRANSFORM [8][8] = '{
    '{64, 64, 64, 64, 64, 64, 64, 64},
    '{89, 75, 50, 18, -18, -50, -75, -89},
    '{83, 36, -36, -83, -83, -36, 36, 83},
    '{75, -18, -89, -50, 50, 89, 18, -75},
    '{64, -64, -64, 64, 64, -64, -64, 64},
    '{50, -89, 18, 75, -75, -18, 89, -50},
    '{36, -83, 83, -36, -36, 83, -83, 36},
    '{18, -50, 75, -89, 89, -75, 50, -18}
  };

  typedef enum int {
    MIXED,
    AVERAGE,
    EQUAL,
    UNIFORM
  } line_kind_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pay_valid;
  logic [31:0] pay_data;
  logic        pay_first;
  logic        pay_last;
  logic [10:0] pay_line;
  logic        pay_ready;
  logic        pay_abort = 1'b0;
  logic        frame_take = 1'b0;
  logic [71:0] step;
  logic [1:0]  half_free;
  logic        claim_valid;
  logic [10:0] claim_line;
  logic [1:0]  half_open;
  logic [21:0] half_line;
  logic        abandon_valid = 1'b0;
  logic [10:0] abandon_line = '0;
  logic [1:0]  write_valid;
  logic [1:0]  write_half;
  logic [5:0]  write_bank;
  logic [17:0] write_row;
  logic [63:0] write_data;

  demura_decoder #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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

  always #6.25 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $fatal(1, "watchdog expired with %0d errors", errors);
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("error at cycle %0d: %s", cycle, message);
    end
  endtask

  // payload source
  logic [31:0] source_words [MAX_WORDS];
  int          source_count = 0;
  int          source_index = 0;
  logic        source_active = 1'b0;
  logic [10:0] source_line = '0;

  assign pay_valid = source_active && source_index < source_count;
  assign pay_data = source_words[source_index];
  assign pay_first = source_index == 0;
  assign pay_last = source_index == source_count - 1;
  assign pay_line = source_line;

  always @(posedge clk) begin
    if (pay_valid && pay_ready) begin
      source_index <= source_index + 1;
    end
  end

  // line control model
  logic [31:0] expected [2][WORDS_PER_HALF];
  bit          written [2][WORDS_PER_HALF];
  int          written_count [2];
  int          claim_cycle [2];
  int          complete_cycle [2];
  logic [1:0]  half_open_before;
  int          claims = 0;
  bit          refuse_claims = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_free <= 2'b11;
      half_open <= 2'b00;
      half_line <= '0;
      half_open_before <= 2'b00;
    end else begin
      half_open_before <= half_open;
      if (claim_valid) begin
        claims++;
        if (!half_free[claim_line[0]]) begin
          fail($sformatf("line %0d claimed a half that is not free", claim_line));
        end
      end
      // a claim that line control refuses leaves the half free and closed
      if (claim_valid && !refuse_claims) begin
        half_free[claim_line[0]] <= 1'b0;
        half_open[claim_line[0]] <= 1'b1;
        half_line[11*claim_line[0] +: 11] <= claim_line;
        written_count[claim_line[0]] = 0;
        claim_cycle[claim_line[0]] = cycle;
        complete_cycle[claim_line[0]] = 0;
        for (int i = 0; i < WORDS_PER_HALF; i++) begin
          written[claim_line[0]][i] = 1'b0;
        end
      end
      // An unknown address or half would pass the checks of check_write
      // unseen, as indexes that select nothing.
      if ($isunknown(write_valid)) begin
        fail("write_valid is unknown");
      end
      for (int bus = 0; bus < 2; bus++) begin
        if (write_valid[bus] && $isunknown({write_half[bus], write_bank[3*bus +: 3], write_row[9*bus +: 9], write_data[32*bus +: 32]})) begin
          fail($sformatf("unknown half, bank, row or data on write bus %0d", bus));
        end else if (write_valid[bus]) begin
          check_write(write_half[bus], write_bank[3*bus +: 3], write_row[9*bus +: 9], write_data[32*bus +: 32]);
        end
      end
      if (write_valid == 2'b11 && write_bank[2:0] == write_bank[5:3]) begin
        fail("both write buses address one bank");
      end
      for (int h = 0; h < 2; h++) begin
        if (half_open[h] && written_count[h] == WORDS_PER_HALF) begin
          complete_cycle[h] = cycle;
          half_open[h] <= 1'b0;
          half_free[h] <= 1'b1;
        end
      end
      if (abandon_valid) begin
        for (int h = 0; h < 2; h++) begin
          if (half_open[h] && half_line[11*h +: 11] == abandon_line) begin
            half_open[h] <= 1'b0;
            half_free[h] <= 1'b1;
          end
        end
      end
      if (frame_take) begin
        half_open <= 2'b00;
        half_free <= 2'b11;
      end
    end
  end

  task automatic check_write(input logic half, input logic [2:0] bank, input logic [8:0] row, input logic [31:0] data);
    int index;
    index = 7 * int'(row) + int'(bank) - WORDS_PER_HALF * int'(half);
    if (!half_open_before[half]) begin
      fail($sformatf("write to closed half %0d, bank %0d, row %0d", half, bank, row));
    end else if (bank > 3'd6 || index < 0 || index >= WORDS_PER_HALF) begin
      fail($sformatf("write outside half %0d, bank %0d, row %0d", half, bank, row));
    end else if (written[half][index]) begin
      fail($sformatf("word %0d of half %0d written twice", index, half));
    end else begin
      written[half][index] = 1'b1;
      written_count[half]++;
      if (data !== expected[half][index]) begin
        fail($sformatf("word %0d of half %0d is %08h, expected %08h", index, half, data, expected[half][index]));
      end
    end
  endtask

  // block generation
  bit line_stream [$];
  int length_histogram [4];

  function automatic int random_below(input int limit);
    return int'($urandom % limit);
  endfunction

  function automatic void append_bits(ref bit bits [$], input int value, input int count);
    for (int k = count - 1; k >= 0; k--) begin
      bits.push_back(bit'((value >> k) & 1));
    end
  endfunction

  // run-level pairs of roughly target bits
  function automatic void random_pairs(ref bit pairs [$], input int target, input bit short_levels);
    int run;
    int size;
    while (pairs.size() < target) begin
      run = random_below(2) == 0 ? 0 : random_below(8);
      size = short_levels ? random_below(4) : random_below(8);
      append_bits(pairs, run, 3);
      append_bits(pairs, size, 3);
      append_bits(pairs, random_below(1 << (size + 1)), size + 1);
    end
  endfunction

  function automatic int read_field(ref bit block [$], inout int position, input int count);
    int value = 0;
    for (int k = 0; k < count; k++) begin
      value = value << 1;
      if (position < block.size()) begin
        value = value | int'(block[position]);
      end
      position++;
    end
    return value;
  endfunction

  // behavioural decode of one block
  function automatic void decode_block(ref bit block [$], input int quantizer, output int correction [8]);
    int coefficient [8];
    int position;
    int placed;
    int run;
    int size;
    int level;
    longint total;
    longint scaled;
    coefficient = '{default: 0};
    position = 0;
    placed = 0;
    while (position < block.size() && placed < 8) begin
      run = read_field(block, position, 3);
      size = read_field(block, position, 3);
      level = read_field(block, position, size + 1);
      if (level >= (1 << size)) begin
        level = level - (1 << (size + 1));
      end
      placed = placed + run;
      if (placed < 8) begin
        coefficient[placed] = level * quantizer;
        placed++;
      end
    end
    for (int n = 0; n < 8; n++) begin
      total = 0;
      for (int u = 0; u < 8; u++) begin
        total = total + longint'(TRANSFORM[u][n]) * longint'(coefficient[u]);
      end
      scaled = (total + 512) >>> 10;
      if (scaled > 127) begin
        scaled = 127;
      end else if (scaled < -128) begin
        scaled = -128;
      end
      correction[n] = int'(scaled);
    end
  endfunction

  // one random block
  function automatic void make_block(input line_kind_t kind, input int equal_length, output bit block [$]);
    bit pairs [$];
    int length;
    int choice;
    choice = random_below(10);
    if (kind == EQUAL || kind == UNIFORM) begin
      length = kind == EQUAL ? equal_length : random_below(128);
      random_pairs(pairs, length, 1'b0);
    end else if (kind == AVERAGE) begin
      random_pairs(pairs, random_below(40), 1'b1);
      length = pairs.size() > 50 ? 50 : pairs.size();
      if (choice == 0) begin
        length = 0;
      end else if (choice < 3 && length > 1) begin
        length = length - 1 - random_below(length > 6 ? 6 : length - 1);
      end
    end else if (choice == 0) begin
      length = 0;
    end else if (choice < 3) begin
      random_pairs(pairs, 140, 1'b0);
      length = 127;
    end else if (choice < 6) begin
      random_pairs(pairs, random_below(100) + 8, 1'b0);
      length = pairs.size() > 127 ? 127 : pairs.size() - 1 - random_below(6);
    end else begin
      random_pairs(pairs, random_below(60), 1'b0);
      length = pairs.size() > 127 ? 127 : pairs.size();
    end
    if (length == 0) begin
      length_histogram[0]++;
    end else if (length == 127) begin
      length_histogram[3]++;
    end else if (length < pairs.size()) begin
      length_histogram[1]++;
    end else begin
      length_histogram[2]++;
    end
    block = {};
    for (int k = 0; k < length; k++) begin
      block.push_back(pairs[k]);
    end
  endfunction

  // line payload and expected words
  task automatic build_line(input int line, input line_kind_t kind, input int equal_length);
    bit block [$];
    int correction [8];
    int half;
    int array;
    int index;
    int bits;
    half = line % 2;
    line_stream = {};
    for (int b = 0; b < demura_pkg::BLOCKS_PER_LINE; b++) begin
      array = b / demura_pkg::BLOCKS_PER_ARRAY;
      make_block(kind, equal_length, block);
      append_bits(line_stream, block.size(), 7);
      foreach (block[k]) begin
        line_stream.push_back(block[k]);
      end
      decode_block(block, int'(step[8*array +: 8]), correction);
      for (int w = 0; w < 2; w++) begin
        index = 2 * b + w;
        for (int m = 0; m < 4; m++) begin
          expected[half][index][8*m +: 8] = 8'(correction[4*w + m]);
        end
      end
    end
    while (line_stream.size() % 32 != 0) begin
      line_stream.push_back(1'b0);
    end
    bits = line_stream.size();
    load_stream(line);
    $display("line %0d: %0d words, %0.1f bits per block", line, source_count, real'(bits) / 810.0);
  endtask

  task automatic load_stream(input int line);
    source_count = line_stream.size() / 32;
    for (int w = 0; w < source_count; w++) begin
      for (int k = 0; k < 32; k++) begin
        source_words[w][31-k] = line_stream[32*w + k];
      end
    end
    source_line = 11'(line);
  endtask

  // A packet of the first blocks of a line only. It is filled with ones,
  // which read as the length of a block longer than what is left, so the
  // dispatcher sends no block after the last one and ends the line there.
  task automatic build_short_line(input int line, input int blocks);
    bit block [$];
    int correction [8];
    int half;
    half = line % 2;
    line_stream = {};
    for (int b = 0; b < blocks; b++) begin
      make_block(MIXED, 0, block);
      append_bits(line_stream, block.size(), 7);
      foreach (block[k]) begin
        line_stream.push_back(block[k]);
      end
      decode_block(block, int'(step[7:0]), correction);
      for (int w = 0; w < 2; w++) begin
        for (int m = 0; m < 4; m++) begin
          expected[half][2*b+w][8*m +: 8] = 8'(correction[4*w + m]);
        end
      end
    end
    while (line_stream.size() % 32 != 0) begin
      line_stream.push_back(1'b1);
    end
    load_stream(line);
  endtask

  task automatic send_short_line(input int line, input int blocks);
    while (!half_free[line % 2]) begin
      @(posedge clk);
    end
    build_short_line(line, blocks);
    @(negedge clk);
    source_index = 0;
    source_active = 1'b1;
    finish_line();
  endtask

  task automatic start_line(input int line, input line_kind_t kind, input int equal_length = 0);
    while (!half_free[line % 2]) begin
      @(posedge clk);
    end
    build_line(line, kind, equal_length);
    @(negedge clk);
    source_index = 0;
    source_active = 1'b1;
  endtask

  task automatic finish_line();
    while (source_index < source_count) begin
      @(posedge clk);
    end
    @(negedge clk);
    source_active = 1'b0;
  endtask

  task automatic send_line(input int line, input line_kind_t kind, input int equal_length = 0);
    start_line(line, kind, equal_length);
    finish_line();
  endtask

  task automatic wait_complete(input int half, input int limit);
    int start;
    start = cycle;
    while (complete_cycle[half] == 0 && cycle - start < limit) begin
      @(posedge clk);
    end
    if (complete_cycle[half] == 0) begin
      fail($sformatf("half %0d not complete, %0d of %0d words written", half, written_count[half], WORDS_PER_HALF));
    end
  endtask

  task automatic new_frame();
    @(negedge clk);
    frame_take = 1'b1;
    source_active = 1'b0;
    @(negedge clk);
    frame_take = 1'b0;
  endtask

  // Where the arbiter's search passes its last lane to grant lane 0 is not
  // visible at the ports, so the bench counts those grants on the arbiter's
  // own signals, and the trials of the arbiter's start fail if they made none.
  int wrap_grants = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_write_arbiter.grant && dut.u_write_arbiter.first_lane != '0
        && dut.u_write_arbiter.request[0]
        && (dut.u_write_arbiter.request >> dut.u_write_arbiter.first_lane) == '0) begin
      wrap_grants++;
    end
  end

  task automatic pulse_abandon(input int line);
    @(negedge clk);
    abandon_valid = 1'b1;
    abandon_line = 11'(line);
    @(negedge clk);
    abandon_valid = 1'b0;
  endtask

  // One line on its own, words offered on every clock. Once the words
  // outnumber the lane clocks, the line must end within the fill of the
  // last word taken.
  task automatic pace_line(input int line, input line_kind_t kind, input int equal_length = 0);
    int half;
    int clocks;
    int limit;
    string blocks;
    half = line % 2;
    send_line(line, kind, equal_length);
    wait_complete(half, 2000);
    if (complete_cycle[half] == 0) begin
      return;
    end
    clocks = complete_cycle[half] - claim_cycle[half];
    limit = (source_count > LANE_CLOCKS ? source_count : LANE_CLOCKS) + PACE_FILL;
    blocks = kind == EQUAL ? $sformatf("%0d-bit blocks", equal_length + 7) : "blocks of 7 to 134 bits";
    $display("decode clocks %0d for %0d lanes, %0d words of %s, W + %0d", clocks, LANES, source_count, blocks, clocks - source_count);
    if (clocks > limit) begin
      fail($sformatf("line of %0d words of %s took %0d clocks, limit %0d", source_count, blocks, clocks, limit));
    end
  endtask

  int decode_clocks;
  int claims_before;
  int wraps_before;

  int seed = 7;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    step = {8'd200, 8'd3, 8'd64, 8'd255, 8'd1, 8'd17, 8'd128, 8'd9, 8'd40};
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // mixed line, then an average line
    send_line(0, MIXED);
    wait_complete(0, 8000);
    $display("blocks: %0d empty, %0d cut, %0d exact, %0d full length", length_histogram[0], length_histogram[1], length_histogram[2], length_histogram[3]);
    send_line(1, AVERAGE);
    wait_complete(1, 2000);
    decode_clocks = complete_cycle[1] - claim_cycle[1];
    $display("decode clocks %0d for %0d lanes", decode_clocks, LANES);
    if (decode_clocks > DECODE_CLOCK_LIMIT) begin
      fail($sformatf("line took %0d clocks, limit %0d", decode_clocks, DECODE_CLOCK_LIMIT));
    end

    // abandoned lines
    start_line(2, MIXED);
    while (!half_open[0]) begin
      @(posedge clk);
    end
    repeat (300) @(posedge clk);
    pulse_abandon(2);
    finish_line();
    if (complete_cycle[0] != 0) begin
      fail("abandoned line 2 was completed");
    end
    pulse_abandon(3);
    claims_before = claims;
    send_line(3, AVERAGE);
    repeat (40) @(posedge clk);
    if (claims != claims_before) begin
      fail("abandoned line 3 was claimed");
    end
    send_line(4, AVERAGE);
    wait_complete(0, 2000);

    // new frame mid-line
    start_line(5, MIXED);
    repeat (400) @(posedge clk);
    @(negedge clk);
    frame_take = 1'b1;
    source_active = 1'b0;
    @(negedge clk);
    frame_take = 1'b0;
    repeat (30) @(posedge clk);
    if (write_valid != 2'b00 || half_free != 2'b11) begin
      fail("writes or claims after the new frame");
    end
    send_line(0, MIXED);
    wait_complete(0, 8000);

    // aborted packet
    start_line(1, MIXED);
    repeat (200) @(posedge clk);
    @(negedge clk);
    pay_abort = 1'b1;
    source_active = 1'b0;
    @(negedge clk);
    pay_abort = 1'b0;
    repeat (60) @(posedge clk);
    if (written_count[1] >= WORDS_PER_HALF || written_count[1] == 0) begin
      fail($sformatf("cut line 1 wrote %0d words", written_count[1]));
    end
    send_line(2, AVERAGE);
    wait_complete(0, 2000);

    // long blocks at one word per clock
    new_frame();
    pace_line(0, EQUAL, 127);
    pace_line(1, EQUAL, 123);
    pace_line(2, EQUAL, 117);
    pace_line(3, EQUAL, 103);
    pace_line(4, UNIFORM);

    // the arbiter's start after dropped words
    // The blocks of a line whose claim line control refuses are still
    // decoded, and their words dropped. The next block then goes to the lane
    // after them, while the arbiter's search starts after the last lane that
    // it granted. Each trial drops one block of line 0 and then writes the
    // first SHORT_BLOCKS blocks of line 1, so the first block written in a
    // trial lies one lane past the start of the search, and 11 lanes past
    // the one of the trial before. As 11 is prime to the lane count, the
    // trials after the first put that block once into every lane, lane 0
    // among them, where the search must wrap round from the last lane.
    wraps_before = wrap_grants;
    for (int trial = 0; trial <= LANES; trial++) begin
      new_frame();
      refuse_claims = 1'b1;
      send_short_line(0, 1);
      repeat (PACE_FILL) @(posedge clk);
      refuse_claims = 1'b0;
      send_short_line(1, SHORT_BLOCKS);
      for (int wait_clocks = 0; wait_clocks < 200 && written_count[1] < 2 * SHORT_BLOCKS; wait_clocks++) begin
        @(posedge clk);
      end
      repeat (2) @(posedge clk);
      // a word of the refused line would have been a write to a closed half
      if (written_count[1] != 2 * SHORT_BLOCKS) begin
        fail($sformatf("trial %0d of the arbiter's start wrote %0d of the %0d words of line 1",
                       trial, written_count[1], 2 * SHORT_BLOCKS));
      end
    end
    $display("arbiter's start: %0d trials, %0d grants wrapped round to lane 0", LANES + 1, wrap_grants - wraps_before);
    if (wrap_grants == wraps_before) begin
      fail("no trial of the arbiter's start wrapped round to lane 0");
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
