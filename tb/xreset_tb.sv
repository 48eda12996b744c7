module xreset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CLOCKS = 400;
  localparam int PIXELS = 48;
  localparam int TAIL_CLOCKS = 60;
  localparam int OUTPUTS = 6;
  localparam string NAMES [OUTPUTS] = '{"map_ready", "map_underrun", "pixel_out_valid", "pixel_out_sol",
                                       "pixel_out_sof", "scan_out"};

  logic        clk_pix = 1'b0;
  logic        clk_map = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic        rst_map_n = 1'b0;
  logic [29:0] pixel_in_rgb = '0;
  logic        pixel_in_valid = 1'b0;
  logic        pixel_in_sol = 1'b0;
  logic        pixel_in_sof = 1'b0;

  wire  [7:0]  scan_out;
  wire  [29:0] pixel_out_rgb;
  wire         pixel_out_valid;
  wire         pixel_out_sol;
  wire         pixel_out_sof;
  wire         map_ready;
  wire         map_underrun;

  logic    checking = 1'b0;
  int      pixel_checks = 0;
  int      map_checks = 0;
  int      errors = 0;
  int      pixels_out = 0;
  int      unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  always #6.25 clk_pix = ~clk_pix;

  // clk_map starts off the pixel clock phase
  initial begin
    #3.1;
    forever #5 clk_map = ~clk_map;
  end

  demura dut (
    .clk_pix(clk_pix),
    .clk_map(clk_map),
    .rst_pix_n(rst_pix_n),
    .rst_map_n(rst_map_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .pixel_in_rgb(pixel_in_rgb),
    .pixel_in_valid(pixel_in_valid),
    .pixel_in_sol(pixel_in_sol),
    .pixel_in_sof(pixel_in_sof),
    .pixel_out_rgb(pixel_out_rgb),
    .pixel_out_valid(pixel_out_valid),
    .pixel_out_sol(pixel_out_sol),
    .pixel_out_sof(pixel_out_sof),
    .map_data(32'd0),
    .map_valid(1'b0),
    .map_ready(map_ready),
    .map_underrun(map_underrun)
  );

  function automatic void sample(int index, logic [7:0] value);
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("ERROR %0.2f ns: %s is %b", $realtime, NAMES[index], value);
      end
      unknown[index]++;
    end
  endfunction

  // control outputs sampled before each rising edge of their clock
  always @(negedge clk_pix) begin
    if (checking) begin
      pixel_checks++;
      if (pixel_out_valid === 1'b1) pixels_out++;
      sample(2, {7'd0, pixel_out_valid});
      sample(3, {7'd0, pixel_out_sol});
      sample(4, {7'd0, pixel_out_sof});
      sample(5, scan_out);
    end
  end

  always @(negedge clk_map) begin
    if (checking) begin
      map_checks++;
      sample(0, {7'd0, map_ready});
      sample(1, {7'd0, map_underrun});
    end
  end

  // Both resets are asserted at time 0, so every output with a reset is known from the first edges.
  initial begin
    @(posedge clk_pix);
    @(posedge clk_map);
    checking = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_map);
    @(negedge clk_map);
    rst_map_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_pix);
    @(negedge clk_pix);
    rst_pix_n = 1'b1;

    repeat (IDLE_CLOCKS) @(negedge clk_pix);

    // a short line at the start of a frame
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      pixel_in_valid = 1'b1;
      pixel_in_sol = (pixel == 0);
      pixel_in_sof = (pixel == 0);
      pixel_in_rgb = {$urandom_range(1023, 0), $urandom_range(1023, 0), $urandom_range(1023, 0)};
      @(negedge clk_pix);
    end
    pixel_in_valid = 1'b0;
    pixel_in_sol = 1'b0;
    pixel_in_sof = 1'b0;
    pixel_in_rgb = '0;

    repeat (TAIL_CLOCKS) @(negedge clk_pix);
    $display("%0d clk_pix and %0d clk_map samples after reset, %0d of %0d pixels out", pixel_checks, map_checks,
      pixels_out, PIXELS);
    if (pixels_out != PIXELS) errors++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] > 0) begin
        $display("%-16s unknown in %0d samples from %0.2f ns", NAMES[index], unknown[index], first_unknown[index]);
        errors++;
      end else begin
        $display("%-16s known", NAMES[index]);
      end
    end
    if (errors == 0) begin
      $display("XRESET PASS");
    end else begin
      $display("XRESET FAIL");
      $error("%0d control outputs unknown after reset", errors);
    end
    $finish;
  end

endmodule
