module demura_line_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pixel_in_valid,
  input  logic        pixel_in_sol,
  input  logic        pixel_in_sof,
  output logic        pixel_out_valid,
  output logic        pixel_out_sol,
  output logic        pixel_out_sof,
  output logic        lane_enable,
  output logic        lane_output_valid,
  output logic        pixel_correct,
  output logic [89:0] gray_level,
  input  logic        frame_take,
  input  logic [11:0] frame_lines,
  input  logic        header_held,
  input  logic [11:0] held_lines,
  input  logic [89:0] gray_shadow,
  input  logic        gray_valid,
  input  logic        step_valid,
  input  logic [2:0]  lut_valid,
  output logic        vblank,
  output logic        take_window,
  output logic        line_abandon,
  output logic [1:0]  half_free,
  output logic [1:0]  half_open,
  output logic [21:0] half_line,
  input  logic        claim_valid,
  input  logic [10:0] claim_line,
  output logic        abandon_valid,
  output logic [10:0] abandon_line,
  input  logic [1:0]  write_valid,
  input  logic [1:0]  write_half,
  output logic [1:0]  half_complete,
  input  logic        read_start,
  input  logic        read_release,
  input  logic        read_half,
  output logic        prefetch_abandon,
  output logic [10:0] prefetch_abandon_line,
  output logic        prefetch_consume,
  output logic [1:0]  prefetch_byte,
  input  logic        prefetch_full,
  input  logic [10:0] prefetch_line
);

  localparam int COLUMNS = demura_pkg::COLUMNS;
  localparam int WORDS = demura_pkg::WORDS_PER_HALF;
  localparam int STAGES = 8;

  typedef enum logic [1:0] {
    HALF_FREE,
    HALF_DECODING,
    HALF_COMPLETE,
    HALF_READING
  } half_state_t;

  half_state_t  state [2];
  logic [10:0]  owner [2];
  logic [10:0]  count [2];

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] sol;
  logic [STAGES-1:0] sof;
  logic [STAGES-1:1] last;

  logic [11:0] line_count;
  logic [9:0]  column;
  logic        header_taken;
  logic [11:0] map_lines;
  logic        frame_open;
  logic        frame_header;
  logic [11:0] active_lines;
  logic        frame_corrected;
  logic        line_accepted;
  logic [89:0] gray_work;

  logic        sof_now;
  logic        sol_now;
  logic        header_now;
  logic [11:0] active_now;
  logic        corrected_now;
  logic [11:0] line_now;
  logic        in_range;
  logic        line_ready;
  logic        decide;
  logic        accept;
  logic        abandon;
  logic        use_line;
  logic [9:0]  column_now;
  logic        end_known;
  logic [11:0] end_lines;
  logic        frame_end;
  logic        frame_ending;
  logic        end_in_line;
  logic        end_passed;
  logic [11:0] claim_limit;
  logic        claim_taken;

  // pixel flag pipeline, stage 0 is the west input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      sol <= '0;
      sof <= '0;
      last <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], pixel_in_valid};
      sol <= {sol[STAGES-2:0], pixel_in_valid && pixel_in_sol};
      sof <= {sof[STAGES-2:0], pixel_in_valid && pixel_in_sof};
      // a sof capture ends any frame end still in flight, so blanking and a
      // header take can't follow the sof into the frame that it opens
      if (pixel_in_valid && pixel_in_sof) begin
        last <= '0;
      end else begin
        last <= {last[STAGES-2:1], frame_end};
      end
    end
  end

  assign pixel_out_valid = valid[STAGES-1];
  assign pixel_out_sol = sol[STAGES-1];
  assign pixel_out_sof = sof[STAGES-1];
  assign lane_output_valid = valid[STAGES-2];

  // the gated lanes run until the last pixel has left the east register
  assign lane_enable = !vblank || (|valid);

  // frame start
  assign sof_now = sof[0];
  assign sol_now = sol[0];
  assign header_now = sof_now ? (header_taken || frame_take) : frame_header;
  assign active_now = sof_now ? (frame_take ? frame_lines : map_lines) : active_lines;
  assign corrected_now = sof_now ? (gray_valid && step_valid && (&lut_valid)) : frame_corrected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_taken <= 1'b0;
      map_lines <= '0;
      frame_open <= 1'b0;
      frame_header <= 1'b0;
      active_lines <= '0;
      frame_corrected <= 1'b0;
    end else begin
      if (frame_take) begin
        header_taken <= 1'b1;
        map_lines <= frame_lines;
        frame_open <= 1'b0;
      end
      if (sof_now) begin
        frame_open <= 1'b1;
        frame_header <= header_now;
        active_lines <= active_now;
        frame_corrected <= corrected_now;
      end else if (last[STAGES-1]) begin
        frame_open <= 1'b0;
      end
    end
  end

  // working gray levels, the stage-0 pixel of a sof already sees the shadow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_work <= '0;
    end else if (sof_now && gray_valid) begin
      gray_work <= gray_shadow;
    end
  end

  assign gray_level = (sof_now && gray_valid) ? gray_shadow : gray_work;

  // line decision at sol
  assign line_now = sof_now ? 12'd0 : line_count;
  assign in_range = (sof_now || frame_open) && header_now && (line_now < active_now);
  assign line_ready = (state[line_now[0]] == HALF_READING) && (owner[line_now[0]] == line_now[10:0])
                      && prefetch_full && (prefetch_line == line_now[10:0]);
  assign decide = sol_now && in_range;
  assign accept = decide && line_ready;
  assign abandon = decide && !line_ready;
  assign use_line = sol_now ? accept : line_accepted;

  assign prefetch_abandon = abandon;
  assign prefetch_abandon_line = line_now[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= '0;
      line_accepted <= 1'b0;
      abandon_valid <= 1'b0;
      abandon_line <= '0;
      line_abandon <= 1'b0;
    end else begin
      // a sol outside a frame counts no line, so a take in its clock still
      // starts the next map frame from line 0
      if (sol_now && (sof_now || frame_open)) begin
        line_count <= (line_now == 12'hFFF) ? line_now : line_now + 12'd1;
      end else if (frame_take) begin
        line_count <= '0;
      end
      if (sol_now) begin
        line_accepted <= accept;
      end else if (frame_take) begin
        line_accepted <= 1'b0;
      end
      abandon_valid <= abandon;
      line_abandon <= abandon;
      if (abandon) begin
        abandon_line <= line_now[10:0];
      end
    end
  end

  // column of the stage-0 pixel
  assign column_now = sol_now ? 10'd0 : column;
  assign prefetch_byte = column_now[1:0];
  assign prefetch_consume = valid[0] && use_line && (column_now[1:0] == 2'd3);
  assign pixel_correct = valid[0] && use_line && corrected_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
    end else if (valid[0]) begin
      column <= column_now + 10'd1;
    end
  end

  // frame end and vertical blanking
  assign end_known = header_taken ? frame_header : header_held;
  assign end_lines = header_taken ? active_lines : held_lines;
  // A frame ends at the last pixel of line end_lines - 1. A count that
  // becomes known from a held header after that pixel has passed ends the
  // frame at once.
  assign end_in_line = valid[0] && (column_now == 10'(COLUMNS - 1)) && (line_count >= end_lines);
  assign end_passed = (line_count > end_lines)
                      || ((line_count == end_lines) && (sol_now || (column >= 10'(COLUMNS))));
  assign frame_end = frame_open && !frame_ending && end_known && !sof_now && (end_in_line || end_passed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ending <= 1'b0;
    end else if (sof_now) begin
      frame_ending <= 1'b0;
    end else if (frame_end) begin
      frame_ending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vblank <= 1'b1;
    end else if (pixel_in_valid && pixel_in_sof) begin
      vblank <= 1'b0;
    end else if (last[STAGES-1]) begin
      vblank <= 1'b1;
    end
  end

  // A header may be taken from the clock in which the last pixel is on
  // pixel_out_*, so that a sof captured at the next edge, which clears vblank
  // before it rises, still follows the take.
  assign take_window = vblank || last[STAGES-1];

  // half states
  assign claim_limit = decide ? line_now + 12'd1 : line_count;
  assign claim_taken = claim_valid && (state[claim_line[0]] == HALF_FREE)
                       && (12'(claim_line) >= claim_limit);

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [1:0] written;

    assign written = 2'(write_valid[0] && write_half[0] == 1'(h))
                   + 2'(write_valid[1] && write_half[1] == 1'(h));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[h] <= HALF_FREE;
        owner[h] <= '0;
        count[h] <= '0;
      end else if (frame_take) begin
        state[h] <= HALF_FREE;
        count[h] <= '0;
      end else if (abandon && line_now[0] == 1'(h) && owner[h] == line_now[10:0]
                   && state[h] != HALF_FREE) begin
        state[h] <= HALF_FREE;
        count[h] <= '0;
      end else begin
        case (state[h])
          HALF_FREE: begin
            if (claim_taken && claim_line[0] == 1'(h)) begin
              state[h] <= HALF_DECODING;
              owner[h] <= claim_line;
              count[h] <= '0;
            end
          end
          HALF_DECODING: begin
            count[h] <= count[h] + 11'(written);
            if (count[h] + 11'(written) >= 11'(WORDS)) begin
              state[h] <= HALF_COMPLETE;
            end
          end
          HALF_COMPLETE: begin
            if (read_start && read_half == 1'(h)) begin
              state[h] <= HALF_READING;
            end
          end
          HALF_READING: begin
            if (read_release && read_half == 1'(h)) begin
              state[h] <= HALF_FREE;
            end
          end
          default: begin
            state[h] <= HALF_FREE;
          end
        endcase
      end
    end

    assign half_free[h] = (state[h] == HALF_FREE);
    assign half_open[h] = (state[h] == HALF_DECODING);
    assign half_complete[h] = (state[h] == HALF_COMPLETE);
    assign half_line[11*h +: 11] = owner[h];
  end

endmodule
