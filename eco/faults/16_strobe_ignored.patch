deliberate test bug: an IRQ_MASK write ignores byte strobe 0
--- a/rtl/nsol_sequencer.v
+++ b/rtl/nsol_sequencer.v
@@ -127,7 +127,7 @@
   wire write_cap = register_write && request_address == CAP_WORD;
   wire write_inbound = register_write && request_address == INBOUND_WORD;
   wire write_angle = register_write && request_address == ANGLE_WORD;
-  wire write_irq_mask = register_write && request_address == IRQ_MASK_WORD && request_wstrb[0];
+  wire write_irq_mask = register_write && request_address == IRQ_MASK_WORD;
   wire [7:1] status_clear = write_status ? request_wdata[7:1] : 7'd0;
 
   // state
