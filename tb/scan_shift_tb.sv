module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 300;
  localparam int ALTERNATING_BITS = 64;
  localparam int MAX_REPORTS = 20;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  wire [29:0] pixel_out_rgb;
  wire        pixel_out_valid;
  wire        pixel_out_sol;
  wire        pixel_out_sof;
  wire        map_ready;
  wire        map_underrun;

  int length [CHAINS];
  int longest = 0;
  int errors = 0;
  int checked [CHAINS];
  bit sent [CHAINS][];

  // both clock pins from one 20 MHz tester clock, as in mode shift
  always #25 clk = ~clk;

  demura dut (
    .clk_pix(clk),
    .clk_map(clk),
    .rst_pix_n(1'b1),
    .rst_map_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pixel_in_rgb(30'd0),
    .pixel_in_valid(1'b0),
    .pixel_in_sol(1'b0),
    .pixel_in_sof(1'b0),
    .pixel_out_rgb(pixel_out_rgb),
    .pixel_out_valid(pixel_out_valid),
    .pixel_out_sol(pixel_out_sol),
    .pixel_out_sof(pixel_out_sof),
    .map_data(32'd0),
    .map_valid(1'b0),
    .map_ready(map_ready),
    .map_underrun(map_underrun)
  );

  initial begin
    int total;

    // chain lengths traced from the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("chain_length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    total = longest + PATTERN_BITS;

    // alternating bits first, then random ones
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[total];
      for (int cycle = 0; cycle < total; cycle++) begin
        if (cycle < ALTERNATING_BITS) sent[chain][cycle] = (cycle + chain) % 2;
        else sent[chain][cycle] = $urandom_range(1, 0);
      end
    end

    // Outputs are sampled and inputs changed on the falling edge, so the value seen before driving
    // bit c has passed c rising edges.
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            errors++;
            if (errors <= MAX_REPORTS) begin
              $display("ERROR chain %0d bit %0d: scan_out %b, sent %b", chain, cycle - length[chain],
                scan_out[chain], sent[chain][cycle - length[chain]]);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d scan_out bits differ from scan_in", errors);
    end
    $finish;
  end

endmodule
