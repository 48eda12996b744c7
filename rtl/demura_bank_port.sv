module demura_bank_port #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  write_valid,
  input  logic [5:0]  write_bank,
  input  logic [17:0] write_row,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_row,
  output logic [15:0] read_return
);

  logic [1:0]  write_match;
  logic        hold_valid;
  logic [8:0]  hold_row;
  logic [31:0] hold_data;
  logic        address_valid;
  logic [8:0]  address_row;
  logic        capture;
  logic        return_high;
  logic [31:0] ram_data;
  logic [31:0] read_data;

  // write hold register
  assign write_match[0] = write_valid[0] && (write_bank[2:0] == 3'(BANK));
  assign write_match[1] = write_valid[1] && (write_bank[5:3] == 3'(BANK));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= |write_match;
    end
  end

  always_ff @(posedge clk) begin
    if (write_match[1]) begin
      hold_row <= write_row[17:9];
      hold_data <= write_data[63:32];
    end else if (write_match[0]) begin
      hold_row <= write_row[8:0];
      hold_data <= write_data[31:0];
    end
  end

  // read address register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      capture <= 1'b0;
    end else begin
      address_valid <= read_enable;
      capture <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      address_row <= read_row;
    end
  end

  demura_bank_ram u_ram (
    .clk(clk),
    .write_enable(hold_valid),
    .write_row(hold_row),
    .write_data(hold_data),
    .read_enable(address_valid),
    .read_row(address_row),
    .read_data(ram_data)
  );

  // read data register, returned low half first
  always_ff @(posedge clk) begin
    if (capture) begin
      read_data <= ram_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_high <= 1'b0;
    end else begin
      return_high <= !capture;
    end
  end

  assign read_return = return_high ? read_data[31:16] : read_data[15:0];

  // at most one write bus names this bank in a clock
  assert property (@(posedge clk) disable iff (!rst_n) !(&write_match));

endmodule
