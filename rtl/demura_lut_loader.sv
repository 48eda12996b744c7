module demura_lut_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vblank,
  input  logic        packet_start,
  input  logic [1:0]  packet_color,
  input  logic        packet_cut,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic [7:0]  word_index,
  output logic        word_ready,
  output logic        busy,
  output logic [2:0]  lut_write,
  output logic [9:0]  lut_address,
  output logic [7:0]  lut_data,
  output logic [2:0]  lut_set
);

  localparam logic [7:0] LAST_WORD = 8'd255;

  logic [2:0]  color_select;
  logic        discard;
  logic        loaded;
  logic        final_word;
  logic [7:0]  word_number;
  logic [1:0]  byte_index;
  logic [31:0] byte_queue;
  logic        dropping;
  logic        last_byte;
  logic        word_take;
  logic        byte_write;

  // once blanking ends inside a packet, the rest of that packet is dropped
  assign dropping = discard || !vblank;
  assign last_byte = byte_index == 2'd3;
  assign word_ready = dropping || !loaded || last_byte;
  assign word_take = word_valid && word_ready;
  assign byte_write = loaded && vblank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      discard <= 1'b0;
      loaded <= 1'b0;
      final_word <= 1'b0;
      color_select <= '0;
      word_number <= '0;
      byte_index <= '0;
      lut_set <= '0;
    end else begin
      lut_set <= '0;
      if (packet_start) begin
        busy <= 1'b1;
        discard <= !vblank;
        loaded <= 1'b0;
        color_select <= 3'b001 << packet_color;
      end else if (packet_cut) begin
        busy <= 1'b0;
        discard <= 1'b0;
        loaded <= 1'b0;
      end else if (busy && dropping) begin
        discard <= 1'b1;
        loaded <= 1'b0;
        if ((word_take && word_index == LAST_WORD) || (loaded && final_word)) begin
          busy <= 1'b0;
          discard <= 1'b0;
        end
      end else if (busy) begin
        if (byte_write) begin
          byte_index <= byte_index + 2'd1;
          if (last_byte) begin
            loaded <= 1'b0;
          end
          if (last_byte && final_word) begin
            busy <= 1'b0;
            lut_set <= color_select;
          end
        end
        if (word_take) begin
          loaded <= 1'b1;
          final_word <= word_index == LAST_WORD;
          word_number <= word_index;
          byte_index <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && !dropping && word_take) begin
      byte_queue <= word_data;
    end else if (byte_write) begin
      byte_queue <= byte_queue >> 8;
    end
  end

  // byte writes
  assign lut_write = byte_write ? color_select : 3'b000;
  assign lut_address = {word_number, byte_index};
  assign lut_data = byte_queue[7:0];

endmodule
