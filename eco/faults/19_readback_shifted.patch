deliberate test bug: IRQ_MASK reads back one bit low, in bits 6:0
--- a/rtl/nsol_sequencer.v
+++ b/rtl/nsol_sequencer.v
@@ -342,7 +342,7 @@
       ITERATIONS_WORD: read_value = {16'd0, iteration};
       MAX_DELTA_WORD: read_value = {7'd0, last_max_delta};
       CYCLES_WORD: read_value = {16'd0, iteration_cycles};
-      IRQ_MASK_WORD: read_value = {24'd0, irq_mask, 1'b0};
+      IRQ_MASK_WORD: read_value = {25'd0, irq_mask};
       default: read_value = 32'd0;
     endcase
   end
