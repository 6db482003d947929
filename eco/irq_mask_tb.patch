--- a/tb/nsol_tile_tb.sv
+++ b/tb/nsol_tile_tb.sv
@@ -15,6 +15,7 @@
   localparam logic [11:0] ADDR_ITERATIONS       = 12'h020;
   localparam logic [11:0] ADDR_MAX_DELTA        = 12'h024;
   localparam logic [11:0] ADDR_ITERATION_CYCLES = 12'h028;
+  localparam logic [11:0] ADDR_IRQ_MASK         = 12'h02C;
 
   localparam int STATUS_BUSY           = 0;
   localparam int STATUS_STEP_DONE      = 1;
@@ -26,6 +27,9 @@
   localparam int STATUS_EXCHANGE_ERROR = 7;
   localparam int STATUS_CONVERGED      = 8;
 
+  localparam logic [31:0] IRQ_MASK_FIELD = 32'h0000_00FE;
+  localparam logic [31:0] STICKY_BITS    = 32'h0000_00FE;
+
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
@@ -655,6 +659,8 @@
   int               early_offer_cycles;
   int               partner_gap_percent;
   bit               partner_offered;
+  bit               partner_bad_word;
+  logic [63:0]      partner_bad_value;
 
   function automatic int lane_of(input logic [63:0] word);
     return (lanes == 2) ? int'(word[55]) : 0;
@@ -670,6 +676,11 @@
         found = i;
     if (found < 0)
       return;
+    // one word of type 10 or 11 ahead of the group, which the tile must drop
+    if (partner_bad_word) begin
+      partner_queue.push_back(partner_bad_value);
+      partner_bad_word = 1'b0;
+    end
     for (int i = 0; i < inbound_group_size[found]; i++)
       partner_queue.push_back(inbound_words[inbound_group_first[found] + i]);
     partner_start_edge = start_edge;
@@ -1546,6 +1557,7 @@
     expect_register(ADDR_ITERATIONS, 32'd0, what);
     expect_register(ADDR_MAX_DELTA, 32'd0, what);
     expect_register(ADDR_ITERATION_CYCLES, 32'd0, what);
+    expect_register(ADDR_IRQ_MASK, 32'd0, what);
   endtask
 
   task automatic randomize_inputs(input int cycles, input bit streams, input bit axi_reads, input bit axi_writes);
@@ -1903,6 +1915,7 @@
     reg_write(ADDR_ITERATION_CAP, 32'h0000_0ABC);
     reg_write(ADDR_INBOUND_COUNT, 32'h0000_0123);
     reg_write(ADDR_ANGLE_GAIN, 32'h0012_3457);
+    reg_write(ADDR_IRQ_MASK, 32'h0000_00B6);
     reg_write(ADDR_CONTROL, 32'h2);
   endtask
 
@@ -1914,6 +1927,7 @@
     expect_register(ADDR_ITERATION_CAP, 32'h0000_0ABC, what);
     expect_register(ADDR_INBOUND_COUNT, 32'h0000_0123, what);
     expect_register(ADDR_ANGLE_GAIN, 32'h0012_3457, what);
+    expect_register(ADDR_IRQ_MASK, 32'h0000_00B6, what);
     expect_register(ADDR_CONTROL, 32'h2, what);
     expect_register(ADDR_CONFIG, config_value(), what);
     expect_register(ADDR_STATUS, 32'd0, what);
@@ -2188,7 +2202,7 @@
     logic [11:0]  unmapped[8];
 
     watchdog_cycles = 200000;
-    unmapped[0] = 12'h02C;
+    unmapped[0] = 12'h034;
     unmapped[1] = 12'h030;
     unmapped[2] = 12'h040;
     unmapped[3] = 12'h100;
@@ -2207,6 +2221,7 @@
     check_masks(ADDR_ITERATION_CAP, 32'h0000FFFF, "ITERATION_CAP");
     check_masks(ADDR_INBOUND_COUNT, 32'h000001FF, "INBOUND_COUNT");
     check_masks(ADDR_ANGLE_GAIN, 32'h00FFFFFF, "ANGLE_GAIN");
+    check_masks(ADDR_IRQ_MASK, IRQ_MASK_FIELD, "IRQ_MASK");
     reg_write(ADDR_CONTROL, 32'hFFFFFFFE);
     expect_register(ADDR_CONTROL, 32'h2, "CONTROL written without START");
     reg_write(ADDR_CONTROL, 32'h0);
@@ -2229,6 +2244,7 @@
     expect_register(ADDR_ITERATION_CAP, 32'h00002222, "ITERATION_CAP after unmapped writes");
     expect_register(ADDR_CONTROL, 32'h0, "CONTROL after unmapped writes");
     expect_register(ADDR_STATUS, 32'h0, "STATUS after unmapped writes");
+    expect_register(ADDR_IRQ_MASK, 32'h0, "IRQ_MASK after unmapped writes");
     foreach (unmapped[i])
       expect_register(unmapped[i], 32'd0, "unmapped address after a write");
 
@@ -2257,6 +2273,13 @@
     reg_write_strobe(ADDR_CONTROL, 32'h3, 4'b1110);
     expect_register(ADDR_CONTROL, 32'h0, "CONTROL with byte 0 not strobed");
     expect_register(ADDR_STATUS, 32'h0, "STATUS after CONTROL writes without byte 0");
+    reg_write_strobe(ADDR_IRQ_MASK, 32'hFFFFFFFF, 4'b1110);
+    expect_register(ADDR_IRQ_MASK, 32'h0, "IRQ_MASK with byte 0 not strobed");
+    reg_write_strobe(ADDR_IRQ_MASK, 32'h5A5A5AA4, 4'b0001);
+    expect_register(ADDR_IRQ_MASK, 32'h000000A4, "IRQ_MASK byte 0");
+    reg_write_strobe(ADDR_IRQ_MASK, 32'h0, 4'b0000);
+    expect_register(ADDR_IRQ_MASK, 32'h000000A4, "IRQ_MASK with no strobe");
+    reg_write(ADDR_IRQ_MASK, 32'h0);
 
     // write and read together, and address and data on different cycles
     write_and_read_together(ADDR_TOLERANCE, 32'h000ABCDE, 32'h000ABCDE);
@@ -2367,6 +2390,298 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // Interrupt mask
+  // ---------------------------------------------------------------------------------------------
+
+  // Checks irq from the response of the last access: it must reach the level within four aclk
+  // cycles and then hold it for four more.
+  task automatic check_irq(input bit level, input string what);
+    bit reached;
+    wait_irq(level, 4, reached);
+    if (!reached) begin
+      fail($sformatf("irq is not %0b within four aclk cycles %s", level, what));
+      return;
+    end
+    repeat (4) begin
+      axi_drive_point();
+      if (irq !== level) begin
+        fail($sformatf("irq does not stay %0b %s", level, what));
+        break;
+      end
+    end
+  endtask
+
+  task automatic expect_sticky(input logic [31:0] expected_bits, input string what);
+    logic [31:0] value;
+    reg_read(ADDR_STATUS, value);
+    if ((value & STICKY_BITS) !== expected_bits)
+      fail($sformatf("%s: STATUS %h, expected sticky bits %h", what, value, expected_bits));
+  endtask
+
+  // Waits for irq at the end of a step. With only STEP_DONE enabled it must not rise before
+  // the step's last result word has been taken.
+  task automatic wait_step_irq(input int step, input string what);
+    bit reached;
+    wait_irq(1'b1, step_timeout(step) / 2, reached);
+    if (!reached)
+      fail($sformatf("%s: no irq within the step time-out", what));
+    else if (result_index < result_step_end[step - 1])
+      fail($sformatf("%s: irq rose with %0d of %0d result words taken", what, result_index, result_step_end[step - 1]));
+  endtask
+
+  task automatic check_step_streams(input int step, input string what);
+    if (result_index != result_step_end[step - 1])
+      fail($sformatf("%s: %0d result words taken by STEP_DONE, expected %0d", what, result_index, result_step_end[step - 1]));
+    if (bnd_group_index != groups_through_step(step))
+      fail($sformatf("%s: %0d end-of-iteration words, expected %0d", what, bnd_group_index, groups_through_step(step)));
+  endtask
+
+  // Only STATUS bit n of the sticky bits is set. Its own enable raises irq and no other enable
+  // does, and clearing the enable or writing 1 to the bit drops irq. IRQ_ENABLE stays set
+  // except for STEP_DONE, which it also enables.
+  task automatic check_one_status_bit(input int n, input string name);
+    logic [31:0] bit_mask;
+    bit_mask = 32'd1 << n;
+    expect_sticky(bit_mask, {name, " alone"});
+    reg_write(ADDR_CONTROL, (n == STATUS_STEP_DONE) ? 32'h0 : 32'h2);
+    reg_write(ADDR_IRQ_MASK, IRQ_MASK_FIELD & ~bit_mask);
+    check_irq(1'b0, {"with ", name, " set and every enable but its own"});
+    reg_write(ADDR_IRQ_MASK, bit_mask);
+    check_irq(1'b1, {"with ", name, " set and its own enable"});
+    reg_write(ADDR_IRQ_MASK, 32'h0);
+    check_irq(1'b0, {"after the enable of ", name, " is cleared"});
+    reg_write(ADDR_IRQ_MASK, 32'hFFFFFFFF);
+    check_irq(1'b1, {"with ", name, " set and every enable"});
+    reg_write(ADDR_STATUS, bit_mask);
+    check_irq(1'b0, {"after ", name, " is cleared by writing 1"});
+    expect_sticky(32'h0, {name, " cleared"});
+  endtask
+
+  // A beat of target 13 to 15, which sets LOAD_ERROR and writes nothing.
+  task automatic load_error_beat(input int target);
+    load_single({48'd0, 4'(target), 2'd0, 2'd0, 8'($urandom()), $urandom(), $urandom()}, 1'b0);
+    wait_status_bit(STATUS_LOAD_ERROR, 1'b1, 8, $sformatf("LOAD_ERROR after a target %0d beat", target));
+  endtask
+
+  task automatic test_irq_mask();
+    logic [31:0] value;
+    logic [31:0] step_bits;
+    logic [1:0]  response;
+    bit          dropped;
+    bit          reached;
+
+    watchdog_cycles = 200000;
+
+    // Release 1.0 behaviour with IRQ_MASK at its reset value. A step of boundary_saturate
+    // ends on its cap with an overflow, and one inbound word of type 10 adds EXCHANGE_ERROR.
+    // With IRQ_ENABLE set only STEP_DONE may raise irq.
+    expect_register(ADDR_IRQ_MASK, 32'h0, "IRQ_MASK reset value");
+    read_case("boundary_saturate");
+    if (case_inbound_count == 0)
+      fail("case boundary_saturate does not set INBOUND_COUNT");
+    restart_streams();
+    write_case_registers();
+    expect_register(ADDR_CONTROL, 32'h2, "CONTROL after the case registers");
+    load_beats(0, case_load.size() - 1, 1'b0, 1'b0);
+    check_irq(1'b0, "before the beat with load_last");
+    load_beats(case_load.size() - 1, 1, 1'b1, 1'b0);
+    wait_status_bit(STATUS_LOAD_DONE, 1'b1, 8, "LOAD_DONE after load_last");
+    check_irq(1'b0, "with LOAD_DONE, IRQ_ENABLE and IRQ_MASK at 0");
+    load_error_beat(13);
+    check_irq(1'b0, "with LOAD_ERROR, IRQ_ENABLE and IRQ_MASK at 0");
+    partner_bad_value = {2'b10, 6'd0, 8'd17, 48'h0000_0100_0000};
+    partner_bad_word = 1'b1;
+    reg_write(ADDR_CONTROL, 32'h3);
+    wait_step_irq(1, "release 1.0 rule");
+    check_step_streams(1, "boundary_saturate");
+    if (partner_bad_word)
+      fail("the partner never offered its type 10 word");
+    step_bits = (32'd1 << STATUS_STEP_DONE) | (32'd1 << STATUS_CAP_END) | (32'd1 << STATUS_OVERFLOW) |
+                (32'd1 << STATUS_LOAD_DONE) | (32'd1 << STATUS_LOAD_ERROR) | (32'd1 << STATUS_EXCHANGE_ERROR);
+    expect_register(ADDR_STATUS, step_bits, "STATUS after boundary_saturate with a type 10 word");
+    expect_register(ADDR_IRQ_MASK, 32'h0, "IRQ_MASK after a step");
+    reg_write(ADDR_STATUS, 32'd1 << STATUS_STEP_DONE);
+    check_irq(1'b0, "after STEP_DONE is cleared, with IRQ_ENABLE and IRQ_MASK at 0 and other bits set");
+
+    // each enable with several bits set
+    step_bits = step_bits & ~(32'd1 << STATUS_STEP_DONE);
+    reg_write(ADDR_IRQ_MASK, IRQ_MASK_FIELD & ~step_bits);
+    check_irq(1'b0, "with only the enables of clear STATUS bits");
+    for (int n = 1; n <= 7; n++) begin
+      if (!step_bits[n])
+        continue;
+      reg_write(ADDR_IRQ_MASK, 32'd1 << n);
+      check_irq(1'b1, $sformatf("with STATUS bit %0d set and its enable", n));
+    end
+
+    // OVERFLOW alone
+    reg_write(ADDR_STATUS, step_bits & ~(32'd1 << STATUS_OVERFLOW));
+    check_one_status_bit(STATUS_OVERFLOW, "OVERFLOW");
+
+    // EXCHANGE_ERROR alone in the middle of a step of late_boundary, raised by a type 11 word.
+    // The overflow of an inbound add in the last iteration counts in the first iteration of
+    // the next step, so the case starts from a reset.
+    full_reset();
+    read_case("late_boundary");
+    if (case_inbound_count == 0)
+      fail("case late_boundary does not set INBOUND_COUNT");
+    restart_streams();
+    load_case(1'b1);
+    write_case_registers();
+    reg_write(ADDR_IRQ_MASK, 32'd1 << STATUS_EXCHANGE_ERROR);
+    partner_bad_value = {2'b11, 6'd0, 8'd3, 48'h0000_0000_0001};
+    partner_bad_word = 1'b1;
+    reg_write(ADDR_CONTROL, 32'h1);
+    wait_irq(1'b1, step_timeout(1) / 2, reached);
+    if (!reached)
+      fail("no irq from EXCHANGE_ERROR during the step");
+    if (partner_bad_word)
+      fail("irq rose before the partner offered its type 11 word");
+    check_one_status_bit(STATUS_EXCHANGE_ERROR, "EXCHANGE_ERROR");
+    reg_read(ADDR_STATUS, value);
+    if (value[STATUS_BUSY] !== 1'b1)
+      fail($sformatf("the step of late_boundary ended during the EXCHANGE_ERROR checks (STATUS %h)", value));
+
+    // core reset alone in the middle of the step, with irq high
+    reg_write(ADDR_IRQ_MASK, 32'd1 << STATUS_EXCHANGE_ERROR);
+    partner_bad_word = 1'b1;
+    wait_irq(1'b1, step_timeout(1) / 2, reached);
+    if (!reached || partner_bad_word)
+      fail("no irq from EXCHANGE_ERROR in a later iteration");
+    if (result_index != 0)
+      fail("the step of late_boundary reached its results before the core reset");
+    @(negedge clk);
+    pulse_core_reset(20);
+    result_silent = 1'b1;
+    bnd_silent = 1'b1;
+    wait_irq(1'b0, 4, reached);
+    if (!reached)
+      fail("irq is still high after a core reset");
+    expect_register(ADDR_IRQ_MASK, 32'h0, "IRQ_MASK after a core reset");
+    check_irq(1'b0, "after a core reset");
+    check_reset_values("after a core reset with irq high");
+    result_silent = 1'b0;
+    bnd_silent = 1'b0;
+    restart_streams();
+
+    // a write in the first aclk cycle after a core reset
+    axi_drive_point();
+    pulse_core_reset(8);
+    axi_write_raw(ADDR_IRQ_MASK, 32'd1 << STATUS_LOAD_ERROR, 4'hF, 0, 0, 1'b1, response, dropped);
+    if (dropped || response !== RESP_OKAY)
+      fail($sformatf("IRQ_MASK write in the first aclk cycle after the core reset: response %b", response));
+    expect_register(ADDR_IRQ_MASK, 32'd1 << STATUS_LOAD_ERROR, "IRQ_MASK written in the first aclk cycle after the core reset");
+    check_irq(1'b0, "with no STATUS bit set after the core reset");
+    load_error_beat(14);
+    check_irq(1'b1, "from LOAD_ERROR with its enable written right after the core reset");
+
+    // AXI reset alone with irq high: irq is low during it and returns, IRQ_MASK stays
+    axi_drive_point();
+    pulse_axi_reset(6);
+    wait_irq(1'b1, 8, reached);
+    if (!reached)
+      fail("irq does not return after an AXI reset with LOAD_ERROR and its enable set");
+    expect_register(ADDR_IRQ_MASK, 32'd1 << STATUS_LOAD_ERROR, "IRQ_MASK after an AXI reset");
+    expect_sticky(32'd1 << STATUS_LOAD_ERROR, "LOAD_ERROR after an AXI reset");
+
+    // a write in the first aclk cycle after an AXI reset
+    reg_write(ADDR_IRQ_MASK, 32'h0);
+    check_irq(1'b0, "with the LOAD_ERROR enable cleared");
+    axi_drive_point();
+    pulse_axi_reset(6);
+    axi_write_raw(ADDR_IRQ_MASK, 32'd1 << STATUS_LOAD_ERROR, 4'hF, 0, 0, 1'b1, response, dropped);
+    if (dropped || response !== RESP_OKAY)
+      fail($sformatf("IRQ_MASK write in the first aclk cycle after the AXI reset: response %b", response));
+    check_irq(1'b1, "from LOAD_ERROR with its enable written right after the AXI reset");
+    expect_register(ADDR_IRQ_MASK, 32'd1 << STATUS_LOAD_ERROR, "IRQ_MASK written in the first aclk cycle after the AXI reset");
+
+    // LOAD_ERROR alone
+    check_one_status_bit(STATUS_LOAD_ERROR, "LOAD_ERROR");
+
+    // LOAD_DONE alone, raised by the load of case cap with its enable set
+    read_case("cap");
+    restart_streams();
+    reg_write(ADDR_IRQ_MASK, 32'd1 << STATUS_LOAD_DONE);
+    load_beats(0, case_load.size() - 1, 1'b0, 1'b0);
+    check_irq(1'b0, "before the beat with load_last");
+    load_beats(case_load.size() - 1, 1, 1'b1, 1'b0);
+    wait_status_bit(STATUS_LOAD_DONE, 1'b1, 8, "LOAD_DONE after load_last");
+    check_irq(1'b1, "from LOAD_DONE with its enable");
+    check_one_status_bit(STATUS_LOAD_DONE, "LOAD_DONE");
+
+    // CAP_END alone, raised by the first step of cap
+    write_case_registers();
+    reg_write(ADDR_IRQ_MASK, 32'd1 << STATUS_CAP_END);
+    reg_write(ADDR_CONTROL, 32'h1);
+    wait_irq(1'b1, step_timeout(1) / 2, reached);
+    if (!reached)
+      fail("no irq from CAP_END in the first step of cap");
+    reg_read(ADDR_STATUS, value);
+    if (value[STATUS_CAP_END] !== 1'b1)
+      fail($sformatf("irq is high with CAP_END enabled but STATUS reads %h", value));
+    wait_status_bit(STATUS_STEP_DONE, 1'b1, step_timeout(1) / 16, "first step of cap");
+    check_step_streams(1, "first step of cap");
+    reg_write(ADDR_STATUS, 32'd1 << STATUS_STEP_DONE);
+    check_one_status_bit(STATUS_CAP_END, "CAP_END");
+
+    // STEP_DONE alone, raised by IRQ_MASK[1] at the end of the second step of cap
+    reg_write(ADDR_IRQ_MASK, 32'd1 << STATUS_STEP_DONE);
+    reg_write(ADDR_CONTROL, 32'h1);
+    wait_step_irq(2, "STEP_DONE through IRQ_MASK[1]");
+    check_step_streams(2, "second step of cap");
+    expect_sticky((32'd1 << STATUS_STEP_DONE) | (32'd1 << STATUS_CAP_END), "after the second step of cap");
+    reg_write(ADDR_STATUS, 32'd1 << STATUS_CAP_END);
+    reg_write(ADDR_IRQ_MASK, 32'h0);
+    check_irq(1'b0, "with STEP_DONE set and neither of its enables");
+    reg_write(ADDR_CONTROL, 32'h2);
+    check_irq(1'b1, "with STEP_DONE set and IRQ_ENABLE alone");
+    reg_write(ADDR_IRQ_MASK, IRQ_MASK_FIELD & ~(32'd1 << STATUS_STEP_DONE));
+    check_irq(1'b1, "with STEP_DONE set, IRQ_ENABLE and every other enable");
+    reg_write(ADDR_IRQ_MASK, 32'd1 << STATUS_STEP_DONE);
+    check_irq(1'b1, "with STEP_DONE set and both of its enables");
+    reg_write(ADDR_CONTROL, 32'h0);
+    check_irq(1'b1, "with STEP_DONE set and IRQ_MASK[1] alone");
+    check_one_status_bit(STATUS_STEP_DONE, "STEP_DONE");
+    if (result_index != result_expect.size() || bnd_group_index != bnd_group_size.size())
+      fail($sformatf("case cap: %0d of %0d result words and %0d of %0d end words", result_index, result_expect.size(),
+                     bnd_group_index, bnd_group_size.size()));
+
+    // the register: field bits, bit order, byte strobe 0 and the neighbouring words
+    for (int b = 0; b < 32; b++) begin
+      reg_write(ADDR_IRQ_MASK, 32'd1 << b);
+      expect_register(ADDR_IRQ_MASK, (32'd1 << b) & IRQ_MASK_FIELD, $sformatf("IRQ_MASK written with bit %0d", b));
+    end
+    check_masks(ADDR_IRQ_MASK, IRQ_MASK_FIELD, "IRQ_MASK");
+    reg_write(ADDR_IRQ_MASK, 32'hFFFFFFFF);
+    check_irq(1'b0, "with every enable and no STATUS bit set");
+    reg_write(ADDR_IRQ_MASK, 32'h0);
+    load_error_beat(15);
+    check_irq(1'b0, "with LOAD_ERROR set and IRQ_MASK at 0");
+    reg_write_strobe(ADDR_IRQ_MASK, 32'hFFFFFFFF, 4'b1110);
+    expect_register(ADDR_IRQ_MASK, 32'h0, "IRQ_MASK written without byte strobe 0");
+    check_irq(1'b0, "after an IRQ_MASK write without byte strobe 0");
+    reg_write_strobe(ADDR_IRQ_MASK, 32'hFFFFFF40, 4'b0001);
+    expect_register(ADDR_IRQ_MASK, 32'h40, "IRQ_MASK written with byte strobe 0 alone");
+    check_irq(1'b1, "after an IRQ_MASK write with byte strobe 0 alone");
+    reg_write_strobe(ADDR_IRQ_MASK, 32'h0, 4'b1110);
+    expect_register(ADDR_IRQ_MASK, 32'h40, "IRQ_MASK cleared without byte strobe 0");
+    check_irq(1'b1, "after an IRQ_MASK clear without byte strobe 0");
+    reg_write_strobe(ADDR_IRQ_MASK, 32'h0, 4'b0000);
+    expect_register(ADDR_IRQ_MASK, 32'h40, "IRQ_MASK written with no strobe");
+    reg_write(ADDR_IRQ_MASK | 12'h3, 32'h66);
+    expect_register(ADDR_IRQ_MASK | 12'h1, 32'h66, "IRQ_MASK through address bits 1:0");
+    check_irq(1'b1, "after an IRQ_MASK write through address bits 1:0");
+    reg_read(ADDR_ITERATION_CYCLES, value);
+    reg_write(ADDR_ITERATION_CYCLES, 32'hFFFFFFFF);
+    reg_write(12'h030, 32'hFFFFFFFF);
+    expect_register(ADDR_IRQ_MASK, 32'h66, "IRQ_MASK after writes to its neighbouring words");
+    expect_register(ADDR_ITERATION_CYCLES, value, "ITERATION_CYCLES after an IRQ_MASK write");
+    expect_register(12'h030, 32'h0, "the word after IRQ_MASK");
+    reg_write(ADDR_STATUS, 32'hFFFFFFFF);
+    check_irq(1'b0, "after every STATUS bit is cleared");
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
   // Procedures
   // ---------------------------------------------------------------------------------------------
 
@@ -2465,6 +2780,8 @@
     partner_max_delay = 8;
     partner_gap_percent = 0;
     partner_start_edge = 0;
+    partner_bad_word = 1'b0;
+    partner_bad_value = '0;
     axi_stall = 1'b0;
     read_busy = 1'b0;
     write_busy = 1'b0;
@@ -2523,6 +2840,7 @@
         "core_reset":    test_core_reset();
         "axi_reset":     test_axi_reset();
         "registers":     test_registers();
+        "irq_mask":      test_irq_mask();
         "directed": begin
           watchdog_cycles = 400000;
           names = '{"header_level", "root_turn", "late_boundary", "split_ties"};
--- a/design.json
+++ b/design.json
@@ -70,7 +70,8 @@
    "+test=core_reset",
    "+test=axi_reset",
    "+test=reset_min +seed=2",
-   "+test=registers"
+   "+test=registers",
+   "+test=irq_mask"
   ]
  },
  "spec": "doc/spec.rst",
