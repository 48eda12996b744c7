module demura_dispatcher #(
  parameter int LANES = demura_pkg::LANES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pay_valid,
  input  logic [31:0]      pay_data,
  input  logic             pay_first,
  input  logic             pay_last,
  input  logic [10:0]      pay_line,
  output logic             pay_ready,
  input  logic             pay_abort,
  input  logic             frame_take,
  input  logic [71:0]      step,
  input  logic [1:0]       half_free,
  output logic             claim_valid,
  output logic [10:0]      claim_line,
  input  logic             abandon_valid,
  input  logic [10:0]      abandon_line,
  input  logic [LANES-1:0] lane_ready,
  output logic [LANES-1:0] issue_valid,
  output logic [126:0]     issue_payload,
  output logic [6:0]       issue_length,
  output logic [7:0]       issue_step,
  output logic [10:0]      issue_line,
  output logic [2:0]       issue_bank,
  output logic [8:0]       issue_row
);

  // A word is taken whenever 32 bits are free after the dispatch of the same
  // clock, and must still be taken while a longest block of 134 bits is one
  // bit short, so 165 bits are the least.
  localparam int BUFFER_BITS = 168;
  localparam int LANE_BITS = $clog2(LANES);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    SKIP
  } state_t;

  state_t state;

  logic [BUFFER_BITS-1:0] buffer_bits;
  logic [7:0]             buffer_count;
  logic                   last_seen;
  logic [10:0]            line;
  logic [6:0]             column;
  logic [3:0]             array;
  logic [2:0]             bank;
  logic [8:0]             row;
  logic [LANE_BITS-1:0]   next_lane;
  logic                   abandoned_any;
  logic [10:0]            abandoned_max;

  // next block
  logic [6:0] length;
  logic [7:0] block_bits;
  logic       block_ready;
  logic       dispatch;
  logic       final_block;

  assign length = buffer_bits[BUFFER_BITS-1 -: 7];
  assign block_bits = {1'b0, length} + 8'd7;
  assign block_ready = buffer_count >= block_bits;
  assign dispatch = state == RUN && block_ready && lane_ready[next_lane];
  assign final_block = array == 4'd8 && column == 7'd89;

  // word insert
  logic [BUFFER_BITS-1:0] word_top;
  logic [BUFFER_BITS-1:0] kept_bits;
  logic [7:0]             kept_count;

  assign word_top = {pay_data, {(BUFFER_BITS - 32){1'b0}}};
  assign kept_count = dispatch ? buffer_count - block_bits : buffer_count;
  assign kept_bits = dispatch ? (buffer_bits << 7) << length : buffer_bits;

  // payload words
  logic take_word;
  logic take_last;

  always_comb begin
    case (state)
      IDLE: pay_ready = !pay_first;
      RUN: pay_ready = !last_seen && kept_count <= 8'(BUFFER_BITS - 32);
      default: pay_ready = 1'b1;
    endcase
  end

  assign take_word = pay_valid && pay_ready && state == RUN;
  assign take_last = take_word && pay_last;

  // line ends
  logic abandon_current;
  logic line_done;
  logic line_dropped;

  assign abandon_current = abandon_valid && abandon_line == line;
  assign line_done = (dispatch && final_block) || (last_seen && !block_ready);
  assign line_dropped = (abandoned_any && pay_line <= abandoned_max) || (abandon_valid && abandon_line == pay_line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      claim_valid <= 1'b0;
      claim_line <= '0;
      line <= '0;
      last_seen <= 1'b0;
    end else begin
      claim_valid <= 1'b0;
      if (frame_take || pay_abort) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (pay_valid && pay_first) begin
              if (line_dropped) begin
                state <= SKIP;
              end else if (half_free[pay_line[0]]) begin
                state <= RUN;
                claim_valid <= 1'b1;
                claim_line <= pay_line;
                line <= pay_line;
                last_seen <= 1'b0;
              end
            end
          end
          RUN: begin
            if (take_last) begin
              last_seen <= 1'b1;
            end
            if (abandon_current || line_done) begin
              state <= last_seen || take_last ? IDLE : SKIP;
            end
          end
          default: begin
            if (pay_valid && pay_last) begin
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // bit buffer
  logic buffer_clear;

  assign buffer_clear = frame_take || pay_abort || state != RUN || abandon_current || line_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_bits <= '0;
      buffer_count <= '0;
    end else if (buffer_clear) begin
      buffer_bits <= '0;
      buffer_count <= '0;
    end else begin
      buffer_bits <= kept_bits | (take_word ? word_top >> kept_count : '0);
      buffer_count <= kept_count + (take_word ? 8'd32 : 8'd0);
    end
  end

  // block index and word address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      array <= '0;
      bank <= '0;
      row <= '0;
      next_lane <= '0;
    end else if (state == IDLE) begin
      column <= '0;
      array <= '0;
      bank <= pay_line[0] ? 3'd3 : 3'd0;
      row <= pay_line[0] ? 9'd231 : 9'd0;
    end else if (dispatch) begin
      next_lane <= next_lane == LANE_BITS'(LANES - 1) ? '0 : next_lane + 1'b1;
      if (column == 7'd89) begin
        column <= '0;
        array <= array + 4'd1;
      end else begin
        column <= column + 7'd1;
      end
      if (bank >= 3'd5) begin
        bank <= bank - 3'd5;
        row <= row + 9'd1;
      end else begin
        bank <= bank + 3'd2;
      end
    end
  end

  // abandoned lines of this frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandoned_any <= 1'b0;
      abandoned_max <= '0;
    end else if (frame_take) begin
      abandoned_any <= 1'b0;
    end else if (abandon_valid && (!abandoned_any || abandon_line > abandoned_max)) begin
      abandoned_any <= 1'b1;
      abandoned_max <= abandon_line;
    end
  end

  // issue to the lanes
  logic [126:0] payload_mask;
  logic [7:0]   array_step;

  always_comb begin
    array_step = step[7:0];
    for (int a = 1; a < 9; a++) begin
      if (array == 4'(a)) begin
        array_step = step[8*a +: 8];
      end
    end
  end

  assign payload_mask = ~({127{1'b1}} >> length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      for (int r = 0; r < LANES; r++) begin
        issue_valid[r] <= dispatch && !frame_take && next_lane == LANE_BITS'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      issue_payload <= buffer_bits[BUFFER_BITS-8 -: 127] & payload_mask;
      issue_length <= length;
      issue_step <= array_step;
      issue_line <= line;
      issue_bank <= bank;
      issue_row <= row;
    end
  end

endmodule
