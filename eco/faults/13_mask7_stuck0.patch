deliberate test bug: IRQ_MASK[7] (EXCHANGE_ERROR) stuck at 0 in the irq enables
--- a/rtl/nsol_sequencer.v
+++ b/rtl/nsol_sequencer.v
@@ -273,7 +273,7 @@
   // never writes IRQ_MASK sees the same irq.
   wire [7:1] status_sticky = {exchange_error_seen, load_error_seen, load_done_seen, queue_error_seen,
                               overflow_seen, cap_end, step_done};
-  wire [7:1] irq_enables = {irq_mask[7:2], irq_mask[1] || irq_enable};
+  wire [7:1] irq_enables = {1'b0, irq_mask[6:2], irq_mask[1] || irq_enable};
 
   always @(posedge clk) begin
     if (!rst_n) begin
