// Reset synchronizer, two flops, bypassed in shift mode
module nsol_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_sync_n
);

  reg stage_first;
  reg stage_second;

  always @(posedge clk) begin
    stage_first <= rst_in_n;
    stage_second <= stage_first;
  end

  assign rst_sync_n = test_mode ? rst_in_n : stage_second;

endmodule
