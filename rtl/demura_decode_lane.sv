module demura_decode_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         load,
  input  logic [126:0] load_payload,
  input  logic [6:0]   load_length,
  input  logic [7:0]   load_step,
  input  logic [10:0]  load_line,
  input  logic [2:0]   load_bank,
  input  logic [8:0]   load_row,
  output logic         ready,
  output logic         pack_valid,
  output logic [63:0]  pack_data,
  output logic [10:0]  pack_line,
  output logic [2:0]   pack_bank,
  output logic [8:0]   pack_row,
  input  logic         pack_take
);

  localparam int TERM_BITS = 15;
  localparam int SUM_BITS = 16;
  localparam int PRODUCT_BITS = SUM_BITS + 10;
  localparam int META_BITS = 23;

  logic gated_clk;

  // parser
  logic                 parse_active;
  logic [126:0]         payload;
  logic [6:0]           length;
  logic [7:0]           bits_read;
  logic [2:0]           coef_index;
  logic                 pending;
  logic [2:0]           run_left;
  logic signed [7:0]    pending_level;
  logic [7:0]           parse_step;
  logic [META_BITS-1:0] parse_meta;

  // transform terms
  logic                         term_valid;
  logic                         term_first;
  logic                         term_odd;
  logic                         term_last;
  logic signed [TERM_BITS-1:0]  term [4];
  logic [3:1]                   term_negate_bits;
  logic [3:0]                   term_negate;
  logic [7:0]                   term_step;
  logic [META_BITS-1:0]         term_meta;
  logic signed [SUM_BITS-1:0]   even_sum [4];
  logic signed [SUM_BITS-1:0]   odd_sum [4];

  // output section
  logic signed [SUM_BITS-1:0]     column_even [4];
  logic signed [SUM_BITS-1:0]     column_odd [4];
  logic [3:0]                     column_count;
  logic [7:0]                     column_step;
  logic [META_BITS-1:0]           column_meta;
  logic                           value_valid;
  logic signed [SUM_BITS:0]       value;
  logic [7:0]                     value_step;
  logic                           product_valid;
  logic signed [PRODUCT_BITS-1:0] product;
  logic [2:0]                     pack_count;
  logic                           pack_full;
  logic [META_BITS-1:0]           pack_meta;

  logic front_hold;
  logic out_advance;
  logic column_load;
  logic column_take;
  logic active;

  // clock gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= !flush && (load || parse_active || term_valid || column_count != 4'd0 || value_valid || product_valid || pack_full);
    end
  end

  // The clock also runs in reset, so the gated registers are cleared even
  // where a simulation starts with the reset already low and sees no edge.
  demura_clock_gate u_clock_gate (
    .clk(clk),
    .enable(active || load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // A block issued in this cycle is loaded at the end of the next one, when
  // the parser must be idle or on coefficient 7. The parser is only ever held
  // on coefficient 0, so it can accept from coefficient 6 on.
  assign ready = !load && (!parse_active || coef_index[2:1] == 2'b11);

  // pair fields
  logic [13:0]       head;
  logic [2:0]        pair_run;
  logic [2:0]        pair_size;
  logic signed [7:0] pair_level;
  logic [3:0]        pair_bits;
  logic              pairs_left;
  logic signed [7:0] coef;
  logic              coef_valid;

  assign head = payload[126 -: 14];
  assign pair_run = head[13:11];
  assign pair_size = head[10:8];
  assign pair_level = $signed(head[7:0]) >>> (3'd7 - pair_size);
  assign pair_bits = 4'd7 + {1'b0, pair_size};
  assign pairs_left = bits_read < {1'b0, length};
  assign coef_valid = parse_active;

  always_comb begin
    coef = '0;
    if (pending) begin
      if (run_left == 3'd0) begin
        coef = pending_level;
      end
    end else if (pairs_left && pair_run == 3'd0) begin
      coef = pair_level;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_active <= 1'b0;
      coef_index <= '0;
      pending <= 1'b0;
      run_left <= '0;
    end else if (flush) begin
      parse_active <= 1'b0;
      pending <= 1'b0;
    end else if (load) begin
      parse_active <= 1'b1;
      coef_index <= '0;
      pending <= 1'b0;
    end else if (parse_active && !front_hold) begin
      coef_index <= coef_index + 3'd1;
      if (coef_index == 3'd7) begin
        parse_active <= 1'b0;
      end
      if (pending) begin
        if (run_left == 3'd0) begin
          pending <= 1'b0;
        end else begin
          run_left <= run_left - 3'd1;
        end
      end else if (pairs_left && pair_run != 3'd0) begin
        pending <= 1'b1;
        run_left <= pair_run - 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      payload <= load_payload;
      length <= load_length;
      bits_read <= '0;
      parse_step <= load_step;
      parse_meta <= {load_line, load_bank, load_row};
    end else if (parse_active && !front_hold && !pending && pairs_left) begin
      payload <= (payload << 7) << pair_size;
      bits_read <= bits_read + {4'd0, pair_bits};
      pending_level <= pair_level;
    end
  end

  // transform rows, columns 0 to 3
  logic signed [TERM_BITS-1:0] times64;
  logic signed [TERM_BITS-1:0] times89;
  logic signed [TERM_BITS-1:0] times83;
  logic signed [TERM_BITS-1:0] times75;
  logic signed [TERM_BITS-1:0] times50;
  logic signed [TERM_BITS-1:0] times36;
  logic signed [TERM_BITS-1:0] times18;
  logic signed [TERM_BITS-1:0] row_term [4];
  logic [3:1]                  row_negate;

  assign times64 = TERM_BITS'(coef) * 15'sd64;
  assign times89 = TERM_BITS'(coef) * 15'sd89;
  assign times83 = TERM_BITS'(coef) * 15'sd83;
  assign times75 = TERM_BITS'(coef) * 15'sd75;
  assign times50 = TERM_BITS'(coef) * 15'sd50;
  assign times36 = TERM_BITS'(coef) * 15'sd36;
  assign times18 = TERM_BITS'(coef) * 15'sd18;

  always_comb begin
    case (coef_index)
      3'd0: begin
        row_term = '{times64, times64, times64, times64};
        row_negate = 3'b000;
      end
      3'd1: begin
        row_term = '{times89, times75, times50, times18};
        row_negate = 3'b000;
      end
      3'd2: begin
        row_term = '{times83, times36, times36, times83};
        row_negate = 3'b110;
      end
      3'd3: begin
        row_term = '{times75, times18, times89, times50};
        row_negate = 3'b111;
      end
      3'd4: begin
        row_term = '{times64, times64, times64, times64};
        row_negate = 3'b011;
      end
      3'd5: begin
        row_term = '{times50, times89, times18, times75};
        row_negate = 3'b001;
      end
      3'd6: begin
        row_term = '{times36, times83, times83, times36};
        row_negate = 3'b101;
      end
      default: begin
        row_term = '{times18, times50, times75, times89};
        row_negate = 3'b101;
      end
    endcase
  end

  // Even rows build the even part of columns n and 7 - n and odd rows the odd
  // part, so one adder per column pair serves both.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_odd <= 1'b0;
      term_last <= 1'b0;
    end else if (flush) begin
      term_valid <= 1'b0;
    end else if (!front_hold) begin
      term_valid <= coef_valid;
      term_first <= coef_index[2:1] == 2'b00;
      term_odd <= coef_index[0];
      term_last <= coef_index == 3'd7;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (coef_valid && !front_hold) begin
      term <= row_term;
      term_negate_bits <= row_negate;
      if (coef_index == 3'd7) begin
        term_step <= parse_step;
        term_meta <= parse_meta;
      end
    end
  end

  // column 0 is never negated
  assign term_negate = {term_negate_bits, 1'b0};

  // accumulate
  logic signed [SUM_BITS-1:0] part_sum [4];
  logic signed [SUM_BITS-1:0] next_sum [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      part_sum[n] = term_first ? SUM_BITS'(0) : (term_odd ? odd_sum[n] : even_sum[n]);
      next_sum[n] = part_sum[n] + (SUM_BITS'(term[n]) ^ {SUM_BITS{term_negate[n]}}) + SUM_BITS'(term_negate[n]);
    end
  end

  assign column_take = out_advance && column_count != 4'd0;
  assign column_load = term_valid && term_last && (column_count == 4'd0 || (column_count == 4'd1 && column_take));
  assign front_hold = term_valid && term_last && !column_load;

  always_ff @(posedge gated_clk) begin
    if (term_valid && !front_hold) begin
      if (term_odd) begin
        odd_sum <= next_sum;
      end else begin
        even_sum <= next_sum;
      end
    end
  end

  // hand the sums to the output section
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_count <= '0;
    end else if (flush) begin
      column_count <= '0;
    end else if (column_load) begin
      column_count <= 4'd8;
    end else if (column_take) begin
      column_count <= column_count - 4'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (column_load) begin
      column_even <= even_sum;
      column_odd <= next_sum;
      column_step <= term_step;
      column_meta <= term_meta;
    end
  end

  // The step is common to the block, so the sums of T times level are scaled
  // once per column here. This gives exactly the sums of T times level * step.
  logic [2:0] column_index;
  logic [1:0] pair_index;

  assign column_index = 3'(4'd8 - column_count);
  assign pair_index = column_index[2] ? ~column_index[1:0] : column_index[1:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
      product_valid <= 1'b0;
    end else if (flush) begin
      value_valid <= 1'b0;
      product_valid <= 1'b0;
    end else if (out_advance) begin
      value_valid <= column_count != 4'd0;
      product_valid <= value_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (column_take) begin
      if (column_index[2]) begin
        value <= column_even[pair_index] - column_odd[pair_index];
      end else begin
        value <= column_even[pair_index] + column_odd[pair_index];
      end
      value_step <= column_step;
    end
    if (value_valid && out_advance) begin
      product <= value * $signed({1'b0, value_step});
    end
  end

  // round and clamp
  logic signed [PRODUCT_BITS-1:0] rounded;
  logic [7:0]                     correction;

  assign rounded = (product + PRODUCT_BITS'(512)) >>> 10;

  always_comb begin
    if (rounded > PRODUCT_BITS'(127)) begin
      correction = 8'h7F;
    end else if (rounded < -PRODUCT_BITS'(128)) begin
      correction = 8'h80;
    end else begin
      correction = rounded[7:0];
    end
  end

  // pack into two words
  assign out_advance = !(pack_full && !pack_take && product_valid);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_count <= '0;
      pack_full <= 1'b0;
    end else if (flush) begin
      pack_count <= '0;
      pack_full <= 1'b0;
    end else begin
      if (product_valid && out_advance) begin
        pack_count <= pack_count + 3'd1;
      end
      if (product_valid && out_advance && pack_count == 3'd7) begin
        pack_full <= 1'b1;
      end else if (pack_take) begin
        pack_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (product_valid && out_advance) begin
      pack_data <= {correction, pack_data[63:8]};
      if (pack_count == 3'd0) begin
        pack_meta <= column_meta;
      end
    end
  end

  assign pack_valid = pack_full;
  assign {pack_line, pack_bank, pack_row} = pack_meta;

endmodule
