// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module nsol_tile_scan_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 65536;
  localparam int REPORT_LIMIT = 5;

  logic               clk;
  logic               aclk;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;

  wire         load_ready;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire         s_axi_rvalid;
  wire         irq;
  wire [63:0]  result_data;
  wire         result_valid;
  wire         result_last;
  wire [63:0]  bnd_out_data;
  wire         bnd_out_valid;
  wire         bnd_in_ready;

  // shift mode, resets released, functional inputs at 0
  nsol_tile dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(1'b1),
    .aresetn(1'b1),
    .load_data(128'd0),
    .load_valid(1'b0),
    .load_last(1'b0),
    .load_ready(load_ready),
    .s_axi_awaddr(12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .irq(irq),
    .result_data(result_data),
    .result_valid(result_valid),
    .result_last(result_last),
    .result_ready(1'b0),
    .bnd_out_data(bnd_out_data),
    .bnd_out_valid(bnd_out_valid),
    .bnd_out_ready(1'b0),
    .bnd_in_data(64'd0),
    .bnd_in_valid(1'b0),
    .bnd_in_ready(bnd_in_ready),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int longest;
  int preamble;
  int cycles;
  int seed;
  int random_state;
  int value;
  logic [CHAINS-1:0] shifted [MAX_CYCLES];

  int compared [CHAINS];
  int before_arrival [CHAINS];
  int mismatches [CHAINS];
  int total_mismatches;
  logic expected;

  initial begin
    // chain lengths
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value) || value < 1)
        $fatal(1, "SCAN FAIL: no length for chain %0d (+length%0d=N)", k, k);
      length[k] = value;
      if (value > longest)
        longest = value;
    end

    // Zeros fill every chain first, then the random stream follows. Its first bit is 1 on
    // every chain, so the output changes exactly when the stream arrives.
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    preamble = longest;
    cycles = preamble + longest + 256;
    if (cycles > MAX_CYCLES)
      $fatal(1, "SCAN FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
    for (int t = 0; t < cycles; t++) begin
      if (t < preamble)
        shifted[t] = '0;
      else if (t == preamble)
        shifted[t] = '1;
      else
        shifted[t] = CHAINS'($random(random_state));
    end
    $display("INFO lengths %0d %0d %0d %0d %0d %0d %0d %0d, %0d cycles, seed %0d",
      length[0], length[1], length[2], length[3], length[4], length[5], length[6], length[7],
      cycles, seed);

    // shift
    // In cycle c scan_out shows the bit driven in cycle c - L, inverted once per flop. Cycles
    // before the chain has filled once are not compared.
    clk = 1'b0;
    aclk = 1'b0;
    scan_in = shifted[0];
    total_mismatches = 0;
    for (int k = 0; k < CHAINS; k++) begin
      compared[k] = 0;
      before_arrival[k] = 0;
      mismatches[k] = 0;
    end
    for (int cycle = 1; cycle < cycles; cycle++) begin
      #(SHIFT_PERIOD / 2);
      clk = 1'b1;
      aclk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk = 1'b0;
      aclk = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          expected = shifted[cycle - length[k]][k] ^ length[k][0];
          compared[k]++;
          if (cycle >= preamble && cycle < preamble + length[k])
            before_arrival[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            total_mismatches++;
            if (mismatches[k] <= REPORT_LIMIT)
              $display("ERROR chain %0d cycle %0d (stream cycle %0d): scan_out %b, expected %b",
                k, cycle, cycle - preamble, scan_out[k], expected);
          end
        end
      end
      scan_in = shifted[cycle];
    end

    // summary
    for (int k = 0; k < CHAINS; k++)
      $display("chain %0d: %0d flops, %0d cycles compared, %0d of them before the stream arrived, %0d mismatches",
        k, length[k], compared[k], before_arrival[k], mismatches[k]);
    if (total_mismatches != 0)
      $fatal(1, "SCAN FAIL: %0d mismatches", total_mismatches);
    $display("SCAN PASS");
    $finish;
  end

endmodule
