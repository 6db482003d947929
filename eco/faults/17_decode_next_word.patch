deliberate test bug: IRQ_MASK decoded one word too high, at byte address 0x030
--- a/rtl/nsol_sequencer.v
+++ b/rtl/nsol_sequencer.v
@@ -85,7 +85,7 @@
   localparam [9:0] ITERATIONS_WORD = 10'd8;
   localparam [9:0] MAX_DELTA_WORD = 10'd9;
   localparam [9:0] CYCLES_WORD = 10'd10;
-  localparam [9:0] IRQ_MASK_WORD = 10'd11;
+  localparam [9:0] IRQ_MASK_WORD = 10'd12;
 
   // aclk phase and request pickup
   // aclk_phase toggles on every aclk edge, so its clk sample changes only in the clk cycle
