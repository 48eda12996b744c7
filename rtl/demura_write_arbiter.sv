module demura_write_arbiter #(
  parameter int LANES = demura_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic [LANES-1:0]    pack_valid,
  input  logic [64*LANES-1:0] pack_data,
  input  logic [11*LANES-1:0] pack_line,
  input  logic [3*LANES-1:0]  pack_bank,
  input  logic [9*LANES-1:0]  pack_row,
  output logic [LANES-1:0]    pack_take,
  input  logic [1:0]          half_open,
  input  logic [21:0]         half_line,
  output logic [1:0]          write_valid,
  output logic [1:0]          write_half,
  output logic [5:0]          write_bank,
  output logic [17:0]         write_row,
  output logic [63:0]         write_data
);

  localparam int LANE_BITS = $clog2(LANES);

  // output word registers
  logic [LANES-1:0] word_valid;
  logic [63:0]      word_data [LANES];
  logic [10:0]      word_line [LANES];
  logic [2:0]       word_bank [LANES];
  logic [8:0]       word_row [LANES];

  logic [LANE_BITS-1:0] first_lane;

  // half check
  logic [LANES-1:0] lane_open;
  logic [LANES-1:0] request;

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      lane_open[r] = half_open[word_line[r][0]] && half_line[11*word_line[r][0] +: 11] == word_line[r];
      request[r] = word_valid[r] && lane_open[r];
    end
  end

  // The two words of a block lie in consecutive banks, so one lane is granted
  // both buses and no bank compare is needed.
  logic                 grant;
  logic [LANE_BITS-1:0] grant_lane;

  logic [2*LANES-1:0] rotated;

  assign rotated = {request, request} >> first_lane;

  always_comb begin
    int lane;
    grant = 1'b0;
    grant_lane = first_lane;
    for (int offset = 0; offset < LANES; offset++) begin
      lane = int'(first_lane) + offset;
      if (lane >= LANES) begin
        lane = lane - LANES;
      end
      if (!grant && rotated[offset]) begin
        grant = 1'b1;
        grant_lane = LANE_BITS'(lane);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_lane <= '0;
    end else if (grant) begin
      first_lane <= grant_lane == LANE_BITS'(LANES - 1) ? '0 : grant_lane + 1'b1;
    end
  end

  // word registers
  assign pack_take = ~word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else if (flush) begin
      word_valid <= '0;
    end else begin
      for (int r = 0; r < LANES; r++) begin
        if (pack_valid[r] && pack_take[r]) begin
          word_valid[r] <= 1'b1;
        end else if (!lane_open[r] || (grant && grant_lane == LANE_BITS'(r))) begin
          word_valid[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < LANES; r++) begin
      if (pack_valid[r] && pack_take[r]) begin
        word_data[r] <= pack_data[64*r +: 64];
        word_line[r] <= pack_line[11*r +: 11];
        word_bank[r] <= pack_bank[3*r +: 3];
        word_row[r] <= pack_row[9*r +: 9];
      end
    end
  end

  // write buses
  logic [2:0] bank;
  logic [8:0] row;

  assign bank = word_bank[grant_lane];
  assign row = word_row[grant_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else if (flush) begin
      write_valid <= '0;
    end else begin
      write_valid <= {2{grant}};
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      write_half <= {2{word_line[grant_lane][0]}};
      write_bank <= {bank == 3'd6 ? 3'd0 : bank + 3'd1, bank};
      write_row <= {bank == 3'd6 ? row + 9'd1 : row, row};
      write_data <= word_data[grant_lane];
    end
  end

endmodule
