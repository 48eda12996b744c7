// simulation model of the kit macro without its access messages; inputs are
// registered on the rising edge, and writes and read data follow the falling edge.
// Each write is also queued in sram_monitor_pkg with the instance name and row, so a
// testbench can follow the writes on RTL and on a netlist alike.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] mem [0:511];
  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [8:0]  addr1_reg;
  integer    byte_index;

  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
        if (wmask0_reg[byte_index])
          mem[addr0_reg][byte_index*8 +: 8] <= din0_reg[byte_index*8 +: 8];
      end
      sram_monitor_pkg::note_write($sformatf("%m"), addr0_reg);
    end
    if (!csb0_reg && web0_reg)
      dout0 <= mem[addr0_reg];
  end

  always @(negedge clk1) begin
    if (!csb1_reg)
      dout1 <= mem[addr1_reg];
  end

endmodule
