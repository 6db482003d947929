deliberate test bug: the core reset leaves IRQ_MASK as it is
--- a/rtl/nsol_sequencer.v
+++ b/rtl/nsol_sequencer.v
@@ -303,7 +303,6 @@
   always @(posedge clk) begin
     if (!rst_n) begin
       irq_enable <= 1'b0;
-      irq_mask <= 7'd0;
       tolerance <= 24'd0;
       iteration_cap <= 16'd0;
       inbound_count <= 9'd0;
