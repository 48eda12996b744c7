module demura_stream_fifo (
  input  logic        clk_write,
  input  logic        rst_write_n,
  input  logic        write_enable,
  input  logic [31:0] write_data,
  output logic [4:0]  write_level,
  input  logic        clk_read,
  input  logic        rst_read_n,
  input  logic        flush,
  input  logic        read_pop,
  output logic        read_valid,
  output logic [31:0] read_data
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [4:0] binary_to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [31:0] memory [DEPTH];

  logic [4:0]  write_gray;
  logic [4:0]  write_binary;
  logic [4:0]  read_gray_at_write;
  logic [4:0]  read_gray;
  logic [4:0]  read_binary;
  logic [4:0]  write_gray_at_read;
  logic        empty;
  logic        advance;
  logic        head_valid;
  logic [31:0] head_data;

  // write side
  assign write_binary = gray_to_binary(write_gray);
  assign write_level = write_binary - gray_to_binary(read_gray_at_write);

  // the pointers are kept in gray code only, so an enable that changes near
  // the clock edge during a one-domain reset can move exactly one bit
  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      write_gray <= '0;
    end else if (write_enable) begin
      write_gray <= binary_to_gray(write_binary + 5'd1);
    end
  end

  always_ff @(posedge clk_write) begin
    if (write_enable) begin
      memory[write_binary[3:0]] <= write_data;
    end
  end

  demura_sync #(
    .WIDTH(5)
  ) u_read_pointer_sync (
    .clk(clk_write),
    .rst_n(rst_write_n),
    .async_in(read_gray),
    .sync_out(read_gray_at_write)
  );

  // read side
  demura_sync #(
    .WIDTH(5)
  ) u_write_pointer_sync (
    .clk(clk_read),
    .rst_n(rst_read_n),
    .async_in(write_gray),
    .sync_out(write_gray_at_read)
  );

  assign read_binary = gray_to_binary(read_gray);
  assign empty = read_gray == write_gray_at_read;

  // a flush discards one word per clock, the same step as a pop
  assign advance = !empty && (flush || !head_valid || read_pop);

  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      read_gray <= '0;
    end else if (advance) begin
      read_gray <= binary_to_gray(read_binary + 5'd1);
    end
  end

  // output register, so the parser starts its clock from a flop
  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      head_valid <= 1'b0;
    end else if (flush) begin
      head_valid <= 1'b0;
    end else if (!head_valid || read_pop) begin
      head_valid <= !empty;
    end
  end

  always_ff @(posedge clk_read) begin
    if (advance) begin
      head_data <= memory[read_binary[3:0]];
    end
  end

  assign read_valid = head_valid && !flush;
  assign read_data = head_data;

endmodule
