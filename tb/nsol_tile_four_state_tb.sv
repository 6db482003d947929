// Four-state check of the control outputs after reset
`timescale 1ns/1ps

module nsol_tile_four_state_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int REPORT_LIMIT = 20;

  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;

  logic         load_ready;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         irq;
  logic [63:0]  result_data;
  logic         result_valid;
  logic         result_last;
  logic [63:0]  bnd_out_data;
  logic         bnd_out_valid;
  logic         bnd_in_ready;
  logic [7:0]   scan_out;

  // inputs at their idle values
  nsol_tile dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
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
    .s_axi_bready(1'b1),
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .irq(irq),
    .result_data(result_data),
    .result_valid(result_valid),
    .result_last(result_last),
    .result_ready(1'b1),
    .bnd_out_data(bnd_out_data),
    .bnd_out_valid(bnd_out_valid),
    .bnd_out_ready(1'b1),
    .bnd_in_data(64'd0),
    .bnd_in_valid(1'b0),
    .bnd_in_ready(bnd_in_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clocks
  // aclk toggles on every rising edge of clk, so its rising edges fall on every other one.
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2);
      clk = 1'b1;
      aclk = ~aclk;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  // one-bit outputs
  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(load_ready)) names = {names, " load_ready"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
    if ($isunknown(irq)) names = {names, " irq"};
    if ($isunknown(result_valid)) names = {names, " result_valid"};
    if ($isunknown(result_last)) names = {names, " result_last"};
    if ($isunknown(bnd_out_valid)) names = {names, " bnd_out_valid"};
    if ($isunknown(bnd_in_ready)) names = {names, " bnd_in_ready"};
    return names;
  endfunction

  int cycles;
  int failures;
  string names;

  initial begin
    cycles = 400;
    void'($value$plusargs("cycles=%d", cycles));
    failures = 0;

    // Both resets fall at time 0 and each is held for its minimum length. With +skip_reset
    // the pins stay high, which must leave the outputs unknown.
    rst_n = 1'b0;
    aresetn = 1'b0;
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      aresetn = 1'b1;
      $display("INFO resets skipped");
    end
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (AXI_RESET_CYCLES) @(posedge aclk);
    @(negedge clk);
    aresetn = 1'b1;
    $display("INFO checking %0d clk cycles from %0.3f ns", cycles, $realtime);

    // check at every falling clk edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      names = unknown_outputs();
      if (names != "") begin
        failures++;
        if (failures <= REPORT_LIMIT)
          $display("ERROR cycle %0d after reset: unknown%s", cycle, names);
      end
    end

    if (failures != 0) begin
      $display("FOUR-STATE FAIL: %0d of %0d cycles with an unknown control output", failures, cycles);
      $fatal(1, "unknown control outputs after reset");
    end
    $display("FOUR-STATE PASS: %0d cycles, every control output known", cycles);
    $finish;
  end

endmodule
