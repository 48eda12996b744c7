module demura_correction_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_take,
  input  logic [1:0]   half_complete,
  input  logic [21:0]  half_line,
  output logic         read_start,
  output logic         read_release,
  output logic         read_half,
  output logic [6:0]   read_enable,
  output logic [62:0]  read_row,
  input  logic [111:0] read_return,
  input  logic         prefetch_abandon,
  input  logic [10:0]  prefetch_abandon_line,
  input  logic         prefetch_consume,
  input  logic [1:0]   prefetch_byte,
  output logic         prefetch_full,
  output logic [10:0]  prefetch_line,
  output logic [71:0]  correction
);

  localparam int ARRAYS = demura_pkg::ARRAYS;
  localparam int BANKS = demura_pkg::BANKS;
  localparam int GROUPS = demura_pkg::GROUPS_PER_LINE;
  localparam int WORDS = demura_pkg::WORDS_PER_HALF;
  localparam int ENTRIES = 4;
  localparam int EVENT_DEPTH = 4;

  logic [1:0]           phase;
  logic [10:0]          line;
  logic                 active;
  logic [7:0]           group;
  logic                 second_pending;
  logic [2:0]           bank [ARRAYS];
  logic [8:0]           row [ARRAYS];
  logic [2:0]           start_bank [2][ARRAYS];
  logic [8:0]           start_row [2][ARRAYS];
  logic [2:0]           bank_offset [BANKS];

  logic [1:0]           write_slot;
  logic [1:0]           read_slot;
  logic [2:0]           occupied;
  logic [ENTRIES-1:0]   ready;
  logic [10:0]          tag [ENTRIES];
  logic [32*ARRAYS-1:0] entry [ENTRIES];

  logic                 flush;
  logic                 half_ready;
  logic                 issue_first;
  logic                 issue_second;
  logic                 last_group;

  logic                 event_valid [EVENT_DEPTH];
  logic                 event_second [EVENT_DEPTH];
  logic [1:0]           event_slot [EVENT_DEPTH];
  logic [2:0]           event_rotation [EVENT_DEPTH];
  logic [15:0]          source_low [BANKS];
  logic [15:0]          source_high [BANKS];

  // bank and row of word 0 of every array in each half
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar a = 0; a < ARRAYS; a++) begin : g_array
      localparam int INDEX = WORDS * h + GROUPS * a;
      assign start_bank[h][a] = 3'(INDEX % BANKS);
      assign start_row[h][a] = 9'(INDEX / BANKS);
    end
  end

  for (genvar a = 0; a < BANKS; a++) begin : g_offset
    assign bank_offset[a] = 3'((GROUPS * a) % BANKS);
  end

  // read schedule
  assign flush = frame_take || prefetch_abandon;
  assign half_ready = half_complete[line[0]] && (half_line[11*line[0] +: 11] == line);
  assign read_start = !active && half_ready && !flush;
  assign read_half = line[0];
  assign issue_first = active && !flush && (phase == 2'd0) && (occupied < 3'(ENTRIES));
  assign issue_second = second_pending && !flush && (phase == 2'd2);
  assign last_group = (group == 8'(GROUPS - 1));
  assign read_release = issue_second && last_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
      active <= 1'b0;
      group <= '0;
      second_pending <= 1'b0;
    end else if (frame_take) begin
      line <= (prefetch_abandon && prefetch_abandon_line == 11'd0) ? 11'd1 : 11'd0;
      active <= 1'b0;
      group <= '0;
      second_pending <= 1'b0;
    end else if (prefetch_abandon) begin
      if (line == prefetch_abandon_line) begin
        line <= line + 11'd1;
        active <= 1'b0;
        group <= '0;
      end
      second_pending <= 1'b0;
    end else begin
      if (read_start) begin
        active <= 1'b1;
        group <= '0;
      end
      if (issue_first) begin
        second_pending <= 1'b1;
      end
      if (issue_second) begin
        second_pending <= 1'b0;
        group <= group + 8'd1;
        if (last_group) begin
          line <= line + 11'd1;
          active <= 1'b0;
        end
      end
    end
  end

  // word counters of the nine arrays
  always_ff @(posedge clk) begin
    for (int a = 0; a < ARRAYS; a++) begin
      if (read_start) begin
        bank[a] <= start_bank[line[0]][a];
        row[a] <= start_row[line[0]][a];
      end else if (issue_second) begin
        if (bank[a] == 3'(BANKS - 1)) begin
          bank[a] <= '0;
          row[a] <= row[a] + 9'd1;
        end else begin
          bank[a] <= bank[a] + 3'd1;
        end
      end
    end
  end

  // read requests
  always_comb begin
    read_enable = '0;
    read_row = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int a = 0; a < ARRAYS; a++) begin
        if (issue_first && a < BANKS && bank[a] == 3'(b)) begin
          read_enable[b] = 1'b1;
          read_row[9*b +: 9] = read_row[9*b +: 9] | row[a];
        end
        if (issue_second && a >= BANKS && bank[a] == 3'(b)) begin
          read_enable[b] = 1'b1;
          read_row[9*b +: 9] = read_row[9*b +: 9] | row[a];
        end
      end
    end
  end

  // reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < EVENT_DEPTH; d++) begin
        event_valid[d] <= 1'b0;
      end
    end else begin
      event_valid[0] <= (issue_first || issue_second);
      for (int d = 1; d < EVENT_DEPTH; d++) begin
        event_valid[d] <= event_valid[d-1] && !flush;
      end
    end
  end

  always_ff @(posedge clk) begin
    event_second[0] <= issue_second;
    event_slot[0] <= issue_second ? write_slot - 2'd1 : write_slot;
    event_rotation[0] <= bank[0];
    for (int d = 1; d < EVENT_DEPTH; d++) begin
      event_second[d] <= event_second[d-1];
      event_slot[d] <= event_slot[d-1];
      event_rotation[d] <= event_rotation[d-1];
    end
  end

  // gather the returned halves
  function automatic logic [2:0] bank_add(input logic [2:0] left, input logic [2:0] right);
    logic [3:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return (sum >= 4'(BANKS)) ? 3'(sum - 4'(BANKS)) : sum[2:0];
  endfunction

  always_comb begin
    for (int a = 0; a < BANKS; a++) begin
      source_low[a] = '0;
      source_high[a] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_add(event_rotation[2], bank_offset[a]) == 3'(b)) begin
          source_low[a] = read_return[16*b +: 16];
        end
        if (bank_add(event_rotation[3], bank_offset[a]) == 3'(b)) begin
          source_high[a] = read_return[16*b +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid[2] && !flush) begin
      if (event_second[2]) begin
        entry[event_slot[2]][32*7 +: 16] <= source_low[0];
        entry[event_slot[2]][32*8 +: 16] <= source_low[1];
      end else begin
        for (int a = 0; a < BANKS; a++) begin
          entry[event_slot[2]][32*a +: 16] <= source_low[a];
        end
      end
    end
    if (event_valid[3] && !flush) begin
      if (event_second[3]) begin
        entry[event_slot[3]][32*7+16 +: 16] <= source_high[0];
        entry[event_slot[3]][32*8+16 +: 16] <= source_high[1];
      end else begin
        for (int a = 0; a < BANKS; a++) begin
          entry[event_slot[3]][32*a+16 +: 16] <= source_high[a];
        end
      end
    end
  end

  // prefetch fifo, slots are taken at issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      occupied <= '0;
      ready <= '0;
    end else if (flush) begin
      write_slot <= '0;
      read_slot <= '0;
      occupied <= '0;
      ready <= '0;
    end else begin
      if (issue_first) begin
        write_slot <= write_slot + 2'd1;
      end
      if (prefetch_consume) begin
        read_slot <= read_slot + 2'd1;
      end
      occupied <= occupied + 3'(issue_first) - 3'(prefetch_consume);
      for (int s = 0; s < ENTRIES; s++) begin
        if (prefetch_consume && read_slot == 2'(s)) begin
          ready[s] <= 1'b0;
        end
        if (event_valid[3] && event_second[3] && event_slot[3] == 2'(s)) begin
          ready[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_first) begin
      tag[write_slot] <= line;
    end
  end

  assign prefetch_full = &ready;
  assign prefetch_line = tag[read_slot];

  // byte of the head entry for the pixel in stage 0
  always_comb begin
    for (int a = 0; a < ARRAYS; a++) begin
      correction[8*a +: 8] = entry[read_slot][32*a + 8*prefetch_byte +: 8];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) prefetch_consume |-> ready[read_slot]);

endmodule
