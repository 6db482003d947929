--- a/rtl/nsol_sequencer.v
+++ b/rtl/nsol_sequencer.v
@@ -85,6 +85,7 @@
   localparam [9:0] ITERATIONS_WORD = 10'd8;
   localparam [9:0] MAX_DELTA_WORD = 10'd9;
   localparam [9:0] CYCLES_WORD = 10'd10;
+  localparam [9:0] IRQ_MASK_WORD = 10'd11;
 
   // aclk phase and request pickup
   // aclk_phase toggles on every aclk edge, so its clk sample changes only in the clk cycle
@@ -126,6 +127,7 @@
   wire write_cap = register_write && request_address == CAP_WORD;
   wire write_inbound = register_write && request_address == INBOUND_WORD;
   wire write_angle = register_write && request_address == ANGLE_WORD;
+  wire write_irq_mask = register_write && request_address == IRQ_MASK_WORD && request_wstrb[0];
   wire [7:1] status_clear = write_status ? request_wdata[7:1] : 7'd0;
 
   // state
@@ -138,6 +140,7 @@
   reg [24:0] last_max_delta;
   reg [15:0] iteration_cap;
   reg        irq_enable;
+  reg [7:1]  irq_mask;
   reg        cap_reached;
   reg        inbound_taken;
   reg        stop_received;
@@ -266,6 +269,12 @@
   end
 
   // status bits, a set wins over a clear in the same cycle
+  // STEP_DONE keeps CONTROL.IRQ_ENABLE as a second enable, so that a host of release 1.0 that
+  // never writes IRQ_MASK sees the same irq.
+  wire [7:1] status_sticky = {exchange_error_seen, load_error_seen, load_done_seen, queue_error_seen,
+                              overflow_seen, cap_end, step_done};
+  wire [7:1] irq_enables = {irq_mask[7:2], irq_mask[1] || irq_enable};
+
   always @(posedge clk) begin
     if (!rst_n) begin
       step_done <= 1'b0;
@@ -286,7 +295,7 @@
       load_error_seen <= (load_error_seen && !status_clear[6]) || load_error;
       exchange_error_seen <= (exchange_error_seen && !status_clear[7]) || exchange_error;
       if (state == DECIDE && stop) last_converged <= converged;
-      irq_request <= irq_enable && step_done;
+      irq_request <= |(status_sticky & irq_enables);
     end
   end
 
@@ -294,12 +303,14 @@
   always @(posedge clk) begin
     if (!rst_n) begin
       irq_enable <= 1'b0;
+      irq_mask <= 7'd0;
       tolerance <= 24'd0;
       iteration_cap <= 16'd0;
       inbound_count <= 9'd0;
       angle_gain <= 24'd0;
     end else begin
       if (write_control && request_wstrb[0]) irq_enable <= request_wdata[1];
+      if (write_irq_mask) irq_mask <= request_wdata[7:1];
       if (write_tolerance && request_wstrb[0]) tolerance[7:0] <= request_wdata[7:0];
       if (write_tolerance && request_wstrb[1]) tolerance[15:8] <= request_wdata[15:8];
       if (write_tolerance && request_wstrb[2]) tolerance[23:16] <= request_wdata[23:16];
@@ -331,6 +342,7 @@
       ITERATIONS_WORD: read_value = {16'd0, iteration};
       MAX_DELTA_WORD: read_value = {7'd0, last_max_delta};
       CYCLES_WORD: read_value = {16'd0, iteration_cycles};
+      IRQ_MASK_WORD: read_value = {24'd0, irq_mask, 1'b0};
       default: read_value = 32'd0;
     endcase
   end
