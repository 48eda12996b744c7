package demura_pkg;

  // decode lanes, 6 to 9
  localparam int LANES = 8;

  // line geometry
  localparam int COLUMNS = 720;
  localparam int ARRAYS = 9;
  localparam int BLOCKS_PER_ARRAY = 90;
  localparam int BLOCKS_PER_LINE = 810;
  localparam int WORDS_PER_ARRAY = 180;
  localparam int WORDS_PER_HALF = 1620;
  localparam int GROUPS_PER_LINE = 180;

  // line buffer
  localparam int BANKS = 7;
  localparam int BANK_ROWS = 512;

  // map stream
  localparam logic [31:0] SYNC_WORD = 32'hD3A5_C0DE;
  localparam logic [3:0] TYPE_GRAY = 4'd1;
  localparam logic [3:0] TYPE_STEP = 4'd2;
  localparam logic [3:0] TYPE_LUT = 4'd3;
  localparam logic [3:0] TYPE_LINE = 4'd4;
  localparam logic [3:0] TYPE_FRAME = 4'hF;

endpackage
