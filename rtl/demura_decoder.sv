module demura_decoder #(
  parameter int LANES = demura_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pay_valid,
  input  logic [31:0] pay_data,
  input  logic        pay_first,
  input  logic        pay_last,
  input  logic [10:0] pay_line,
  output logic        pay_ready,
  input  logic        pay_abort,
  input  logic        frame_take,
  input  logic [71:0] step,
  input  logic [1:0]  half_free,
  output logic        claim_valid,
  output logic [10:0] claim_line,
  input  logic [1:0]  half_open,
  input  logic [21:0] half_line,
  input  logic        abandon_valid,
  input  logic [10:0] abandon_line,
  output logic [1:0]  write_valid,
  output logic [1:0]  write_half,
  output logic [5:0]  write_bank,
  output logic [17:0] write_row,
  output logic [63:0] write_data
);

  // Nine lanes would need two blocks per clock from a 64-bit read side and a
  // third write bus, which this decoder does not have.
  if (LANES < 2 || LANES > 8) begin : g_lanes_out_of_range
    $fatal(1, "demura_decoder: LANES must be 2 to 8, not %0d", LANES);
  end

  logic [LANES-1:0]    lane_ready;
  logic [LANES-1:0]    issue_valid;
  logic [126:0]        issue_payload;
  logic [6:0]          issue_length;
  logic [7:0]          issue_step;
  logic [10:0]         issue_line;
  logic [2:0]          issue_bank;
  logic [8:0]          issue_row;
  logic [LANES-1:0]    pack_valid;
  logic [64*LANES-1:0] pack_data;
  logic [11*LANES-1:0] pack_line;
  logic [3*LANES-1:0]  pack_bank;
  logic [9*LANES-1:0]  pack_row;
  logic [LANES-1:0]    pack_take;

  demura_dispatcher #(
    .LANES(LANES)
  ) u_dispatcher (
    .clk(clk),
    .rst_n(rst_n),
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
    .abandon_valid(abandon_valid),
    .abandon_line(abandon_line),
    .lane_ready(lane_ready),
    .issue_valid(issue_valid),
    .issue_payload(issue_payload),
    .issue_length(issue_length),
    .issue_step(issue_step),
    .issue_line(issue_line),
    .issue_bank(issue_bank),
    .issue_row(issue_row)
  );

  for (genvar r = 0; r < LANES; r++) begin : g_lane
    demura_decode_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .flush(frame_take),
      .load(issue_valid[r]),
      .load_payload(issue_payload),
      .load_length(issue_length),
      .load_step(issue_step),
      .load_line(issue_line),
      .load_bank(issue_bank),
      .load_row(issue_row),
      .ready(lane_ready[r]),
      .pack_valid(pack_valid[r]),
      .pack_data(pack_data[64*r +: 64]),
      .pack_line(pack_line[11*r +: 11]),
      .pack_bank(pack_bank[3*r +: 3]),
      .pack_row(pack_row[9*r +: 9]),
      .pack_take(pack_take[r])
    );
  end

  demura_write_arbiter #(
    .LANES(LANES)
  ) u_write_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .flush(frame_take),
    .pack_valid(pack_valid),
    .pack_data(pack_data),
    .pack_line(pack_line),
    .pack_bank(pack_bank),
    .pack_row(pack_row),
    .pack_take(pack_take),
    .half_open(half_open),
    .half_line(half_line),
    .write_valid(write_valid),
    .write_half(write_half),
    .write_bank(write_bank),
    .write_row(write_row),
    .write_data(write_data)
  );

endmodule
