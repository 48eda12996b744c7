module demura_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gray_clear,
  input  logic        gray_write,
  input  logic        gray_set,
  input  logic        step_clear,
  input  logic        step_write,
  input  logic        step_set,
  input  logic [1:0]  config_index,
  input  logic [29:0] config_data,
  input  logic        lut_clear,
  input  logic [1:0]  lut_clear_color,
  input  logic [2:0]  lut_set,
  output logic [89:0] gray_shadow,
  output logic        gray_valid,
  output logic [71:0] step,
  output logic        step_valid,
  output logic [2:0]  lut_valid
);

  // gray levels and quantizer steps, one word per color
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_shadow <= '0;
      step <= '0;
    end else begin
      for (int color = 0; color < 3; color++) begin
        if (gray_write && config_index == 2'(color)) begin
          gray_shadow[30 * color +: 30] <= config_data;
        end
        if (step_write && config_index == 2'(color)) begin
          step[24 * color +: 24] <= config_data[23:0];
        end
      end
    end
  end

  // valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_valid <= 1'b0;
      step_valid <= 1'b0;
      lut_valid <= '0;
    end else begin
      if (gray_clear) begin
        gray_valid <= 1'b0;
      end else if (gray_set) begin
        gray_valid <= 1'b1;
      end
      if (step_clear) begin
        step_valid <= 1'b0;
      end else if (step_set) begin
        step_valid <= 1'b1;
      end
      for (int color = 0; color < 3; color++) begin
        if (lut_clear && lut_clear_color == 2'(color)) begin
          lut_valid[color] <= 1'b0;
        end else if (lut_set[color]) begin
          lut_valid[color] <= 1'b1;
        end
      end
    end
  end

endmodule
