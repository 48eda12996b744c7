module demura_packet_parser
  import demura_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_pop,
  input  logic        vblank,
  output logic        pay_valid,
  output logic [31:0] pay_data,
  output logic        pay_first,
  output logic        pay_last,
  output logic [10:0] pay_line,
  input  logic        pay_ready,
  output logic        pay_abort,
  output logic        frame_take,
  output logic [11:0] frame_lines,
  output logic        header_held,
  output logic [11:0] held_lines,
  output logic        stream_error,
  output logic        gray_clear,
  output logic        gray_write,
  output logic        gray_set,
  output logic        step_clear,
  output logic        step_write,
  output logic        step_set,
  output logic [1:0]  config_index,
  output logic        lut_start,
  output logic [1:0]  lut_color,
  output logic        lut_cut,
  output logic        lut_word_valid,
  output logic [7:0]  lut_word_index,
  input  logic        lut_word_ready,
  input  logic        lut_busy
);

  localparam logic [11:0] MAX_ACTIVE_LINES = 12'd1080;
  localparam logic [15:0] CONFIG_WORDS = 16'd3;
  localparam logic [15:0] LUT_WORDS = 16'd256;

  // 810 empty blocks of 7 bits take 5,670 bits, so a shorter line packet
  // always ends before its last block
  localparam logic [15:0] MIN_LINE_WORDS = 16'd178;

  typedef enum logic [2:0] {
    STATE_SEARCH,
    STATE_INFO,
    STATE_CHECK,
    STATE_HOLD,
    STATE_HEADER,
    STATE_CONFIG,
    STATE_LUT,
    STATE_LINE
  } parser_state_t;

  parser_state_t state;

  logic [31:0] info_word;
  logic [11:0] expected_line;
  logic        lines_started;
  logic        config_is_step;
  logic [15:0] words_left;
  logic [10:0] line_number;
  logic        line_first;

  logic [3:0]  packet_type;
  logic [11:0] packet_field;
  logic [15:0] packet_length;
  logic        is_sync;
  logic        info_ok;
  logic        check_ok;
  logic        lines_done;
  logic        gray_ok;
  logic        step_ok;
  logic        lut_header;
  logic        lut_ok;
  logic        line_ok;
  logic        header_pop;
  logic        payload_last;
  logic        config_pop;
  logic        line_pop;
  logic        hold_now;
  logic        take_now;
  logic [11:0] take_lines;
  logic        error_now;

  // word decode
  assign packet_type = word_data[31:28];
  assign packet_field = word_data[27:16];
  assign packet_length = word_data[15:0];
  assign is_sync = word_data == SYNC_WORD;

  assign info_ok = packet_type == TYPE_FRAME && packet_field != '0 && packet_field <= MAX_ACTIVE_LINES;
  assign check_ok = word_data == ~{info_word[15:0], info_word[31:16]};

  assign lines_done = expected_line == frame_lines;
  assign gray_ok = packet_type == TYPE_GRAY && packet_field == '0 && packet_length == CONFIG_WORDS && !lines_started;
  assign step_ok = packet_type == TYPE_STEP && packet_field == '0 && packet_length == CONFIG_WORDS && !lines_started;
  assign lut_header = packet_type == TYPE_LUT;
  assign lut_ok = lut_header && packet_field < 12'd3 && packet_length == LUT_WORDS && !lines_started;
  assign line_ok = packet_type == TYPE_LINE && packet_field == expected_line && !lines_done && packet_length >= MIN_LINE_WORDS;

  // word acceptance
  always_comb begin
    case (state)
      STATE_HOLD: word_pop = 1'b0;
      STATE_HEADER: word_pop = word_valid && !(lut_header && lut_busy);
      STATE_LUT: word_pop = word_valid && lut_word_ready;
      STATE_LINE: word_pop = word_valid && (!pay_valid || pay_ready);
      default: word_pop = word_valid;
    endcase
    if (restart) begin
      word_pop = 1'b0;
    end
  end

  assign header_pop = word_pop && state == STATE_HEADER;
  assign payload_last = words_left == '0;
  assign config_pop = word_pop && state == STATE_CONFIG;
  assign line_pop = word_pop && state == STATE_LINE;

  // a sync word after the last line of the frame opens the next header
  assign error_now = header_pop && !(is_sync && lines_done) && !(gray_ok || step_ok || lut_ok || line_ok);

  // frame header take and hold
  assign hold_now = word_pop && state == STATE_CHECK && check_ok && !vblank;
  assign take_now = (word_pop && state == STATE_CHECK && check_ok && vblank) || (!restart && state == STATE_HOLD && vblank);
  assign take_lines = state == STATE_HOLD ? held_lines : info_word[27:16];

  // state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_SEARCH;
    end else if (restart) begin
      state <= STATE_SEARCH;
    end else begin
      case (state)
        STATE_SEARCH: begin
          if (word_pop && is_sync) begin
            state <= STATE_INFO;
          end
        end
        STATE_INFO: begin
          if (word_pop && !is_sync) begin
            state <= info_ok ? STATE_CHECK : STATE_SEARCH;
          end
        end
        STATE_CHECK: begin
          if (take_now) begin
            state <= STATE_HEADER;
          end else if (hold_now) begin
            state <= STATE_HOLD;
          end else if (word_pop) begin
            state <= is_sync ? STATE_INFO : STATE_SEARCH;
          end
        end
        STATE_HOLD: begin
          if (take_now) begin
            state <= STATE_HEADER;
          end
        end
        STATE_HEADER: begin
          if (header_pop) begin
            if (is_sync) begin
              state <= STATE_INFO;
            end else if (gray_ok || step_ok) begin
              state <= STATE_CONFIG;
            end else if (lut_ok) begin
              state <= STATE_LUT;
            end else if (line_ok) begin
              state <= STATE_LINE;
            end else begin
              state <= STATE_SEARCH;
            end
          end
        end
        default: begin
          if (word_pop && payload_last) begin
            state <= STATE_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (word_pop && state == STATE_INFO) begin
      info_word <= word_data;
    end
  end

  // packet counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
      config_is_step <= 1'b0;
      line_number <= '0;
      line_first <= 1'b0;
    end else if (header_pop) begin
      words_left <= packet_length - 16'd1;
      config_is_step <= step_ok;
      line_number <= packet_field[10:0];
      line_first <= 1'b1;
    end else if (word_pop) begin
      words_left <= words_left - 16'd1;
      line_first <= 1'b0;
    end
  end

  // frame registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_take <= 1'b0;
      frame_lines <= '0;
      header_held <= 1'b0;
      held_lines <= '0;
      expected_line <= '0;
      lines_started <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      frame_take <= take_now;
      stream_error <= error_now;
      if (take_now) begin
        frame_lines <= take_lines;
        expected_line <= '0;
        lines_started <= 1'b0;
      end else if (header_pop && line_ok) begin
        expected_line <= expected_line + 12'd1;
        lines_started <= 1'b1;
      end
      if (hold_now) begin
        held_lines <= info_word[27:16];
      end
      if (hold_now) begin
        header_held <= 1'b1;
      end else if (take_now || restart) begin
        header_held <= 1'b0;
      end
    end
  end

  // line payload
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_valid <= 1'b0;
      pay_first <= 1'b0;
      pay_last <= 1'b0;
      pay_line <= '0;
      pay_abort <= 1'b0;
    end else begin
      pay_abort <= restart && state == STATE_LINE;
      if (restart && state == STATE_LINE) begin
        pay_valid <= 1'b0;
      end else if (take_now) begin
        pay_valid <= 1'b0;
      end else if (line_pop) begin
        pay_valid <= 1'b1;
        pay_first <= line_first;
        pay_last <= payload_last;
        pay_line <= line_number;
      end else if (pay_ready) begin
        pay_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_pop) begin
      pay_data <= word_data;
    end
  end

  // configuration events
  assign config_index = 2'd2 - words_left[1:0];
  assign gray_clear = header_pop && gray_ok;
  assign step_clear = header_pop && step_ok;
  assign gray_write = config_pop && !config_is_step;
  assign step_write = config_pop && config_is_step;
  assign gray_set = gray_write && payload_last;
  assign step_set = step_write && payload_last;

  // lut words
  assign lut_start = header_pop && lut_ok;
  assign lut_color = packet_field[1:0];
  assign lut_cut = restart && state == STATE_LUT;
  assign lut_word_valid = word_valid && !restart && state == STATE_LUT;
  assign lut_word_index = ~words_left[7:0];

endmodule
