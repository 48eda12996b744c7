module demura_lut_ram (
  input  logic       clk,
  input  logic       write_enable,
  input  logic [9:0] write_address,
  input  logic [7:0] write_data,
  input  logic [9:0] read_address,
  output logic [7:0] read_data
);

  logic [7:0] unused_dout0;

  // port 1 reads every clock, because the pixel path has no idle cycle to save
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0(clk),
    .csb0(~write_enable),
    .web0(1'b0),
    .wmask0(1'b1),
    .addr0(write_address),
    .din0(write_data),
    .dout0(unused_dout0),
    .clk1(clk),
    .csb1(1'b0),
    .addr1(read_address),
    .dout1(read_data)
  );

endmodule
