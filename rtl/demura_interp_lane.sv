module demura_interp_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [9:0]  pixel_code,
  input  logic        pixel_correct,
  input  logic [23:0] correction,
  input  logic [29:0] gray_level,
  input  logic        output_valid,
  output logic [9:0]  corrected_code,
  input  logic        lut_write,
  input  logic [9:0]  lut_address,
  input  logic [7:0]  lut_data
);

  logic              gated_clk;
  logic [9:0]        input_code;
  logic [9:0]        code [1:4];
  logic [2:0]        above;
  logic signed [7:0] plane [3];
  logic [7:0]        lut_weight;
  logic [7:0]        weight;
  logic              use_weight [1:2];
  logic signed [7:0] base_select;
  logic signed [8:0] slope_select;
  logic signed [7:0] base [2:3];
  logic signed [8:0] slope;
  logic signed [8:0] weight_used;
  logic signed [16:0] product;
  logic signed [15:0] base_scaled;
  logic signed [11:0] code_signed;
  logic signed [17:0] sum;
  logic signed [9:0] offset;
  logic signed [11:0] total;
  logic [9:0]        clamped;
  logic [9:0]        result;
  logic [9:0]        repeated;

  demura_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // stage 0 sits on the free-running clock so that the first pixel after blanking is caught
  always_ff @(posedge clk) begin
    input_code <= pixel_code;
  end

  demura_lut_ram u_ram (
    .clk(clk),
    .write_enable(lut_write),
    .write_address(lut_address),
    .write_data(lut_data),
    .read_address(input_code),
    .read_data(lut_weight)
  );

  // stage 1: compare and take the plane corrections
  always_ff @(posedge gated_clk) begin
    code[1] <= input_code;
    for (int p = 0; p < 3; p++) begin
      above[p] <= (input_code >= gray_level[10*p +: 10]);
      plane[p] <= pixel_correct ? correction[8*p +: 8] : 8'sd0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      use_weight[1] <= 1'b0;
      use_weight[2] <= 1'b0;
    end else begin
      use_weight[1] <= pixel_correct;
      use_weight[2] <= use_weight[1];
    end
  end

  // stage 2: weight and bracket
  always_comb begin
    if (above[2]) begin
      base_select = plane[2];
      slope_select = 9'sd0;
    end else if (above[1]) begin
      base_select = plane[1];
      slope_select = 9'(plane[2]) - 9'(plane[1]);
    end else if (above[0]) begin
      base_select = plane[0];
      slope_select = 9'(plane[1]) - 9'(plane[0]);
    end else begin
      base_select = plane[0];
      slope_select = 9'sd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    code[2] <= code[1];
    weight <= lut_weight;
    base[2] <= base_select;
    slope <= slope_select;
  end

  // stage 3: multiply
  // an uncorrected pixel may read a LUT entry that the loader is writing, so its weight is forced to 0
  assign weight_used = use_weight[2] ? {1'b0, weight} : 9'sd0;

  always_ff @(posedge gated_clk) begin
    code[3] <= code[2];
    base[3] <= base[2];
    product <= slope * weight_used;
  end

  // stage 4: round and add the base
  assign base_scaled = {base[3], 8'h80};
  assign sum = 18'(base_scaled) + 18'(product);

  always_ff @(posedge gated_clk) begin
    code[4] <= code[3];
    offset <= sum[17:8];
  end

  // stage 5: add and clamp
  assign code_signed = {2'b00, code[4]};
  assign total = code_signed + 12'(offset);

  always_comb begin
    if (total < 0) begin
      clamped = 10'd0;
    end else if (total > 12'sd1023) begin
      clamped = 10'd1023;
    end else begin
      clamped = total[9:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    result <= clamped;
  end

  // stage 6 repeater and stage 7 east register
  always_ff @(posedge gated_clk) begin
    repeated <= result;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_code <= '0;
    end else begin
      corrected_code <= output_valid ? repeated : 10'd0;
    end
  end

endmodule
