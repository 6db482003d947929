deliberate test bug: IRQ_MASK[4] (QUEUE_ERROR) stuck at 0 in the register
--- a/rtl/nsol_sequencer.v
+++ b/rtl/nsol_sequencer.v
@@ -310,7 +310,7 @@
       angle_gain <= 24'd0;
     end else begin
       if (write_control && request_wstrb[0]) irq_enable <= request_wdata[1];
-      if (write_irq_mask) irq_mask <= request_wdata[7:1];
+      if (write_irq_mask) irq_mask <= request_wdata[7:1] & 7'b1110111;
       if (write_tolerance && request_wstrb[0]) tolerance[7:0] <= request_wdata[7:0];
       if (write_tolerance && request_wstrb[1]) tolerance[15:8] <= request_wdata[15:8];
       if (write_tolerance && request_wstrb[2]) tolerance[23:16] <= request_wdata[23:16];
