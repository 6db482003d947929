// Next-injection pipeline
//
// Each backward close (slot, V) becomes a write of J to the injection word of the slot,
// using the load coefficient word of the slot and the Norton current of its generator.
// Every stage holds a close for two cycles, real part first, so one tree serves both parts
// and one close is taken every other cycle, which is the rate of the port in the backward
// pass. The pipeline never stalls; a close is taken only while the boundary FIFO has room
// for every close ahead of its push, so boundary back-pressure reaches the close queues.
module nsol_next_injection #(
  parameter BOUNDARY_DEPTH = 4
) (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             close_valid,
  input  [7:0]      close_slot,
  input  [47:0]     close_value,
  output            close_ready,

  output reg        coeff_ce,
  output reg [7:0]  coeff_addr,
  input  [63:0]     coeff_rdata,

  output            mach_read,
  output [5:0]      mach_index,
  input  [255:0]    mach_rdata,

  output            write_valid,
  output [7:0]      write_slot,
  output [47:0]     write_value,

  output            bnd_word_valid,
  output [7:0]      bnd_word_slot,
  output [47:0]     bnd_word_value,
  input             bnd_word_ready,

  output            empty,
  output            boundary_empty,
  output            overflow
);

  localparam BOUNDARY_COUNT_WIDTH = $clog2(BOUNDARY_DEPTH + 1);

  // Second cycle of every stage; stages advance at its end
  reg  second;

  wire take = close_valid && close_ready;
  wire advance = second;

  reg  valid1;
  reg  valid2;
  reg  valid3;
  reg  valid4;
  reg  valid5;
  reg  valid6;

  reg  [7:0]  slot1;
  reg  [7:0]  slot2;
  reg  [7:0]  slot3;
  reg  [7:0]  slot4;
  reg  [7:0]  slot5;
  reg  [7:0]  slot6;

  reg  [47:0] voltage1;
  reg  [47:0] voltage2;
  reg  [47:0] voltage3;
  reg  [47:0] voltage4;

  reg  [47:0] magnitude_sum;
  reg  [47:0] magnitude_carry;
  reg  [27:0] deviation;
  reg  [63:0] coefficients;
  reg         generator3;
  reg  [41:0] admittance_sum;
  reg  [41:0] admittance_carry;
  reg  [31:0] admittance_re_wide;
  reg  [31:0] admittance_im_wide;
  reg  [23:0] admittance_re;
  reg  [23:0] admittance_im;
  reg  [47:0] norton;
  reg  [48:0] current_sum;
  reg  [48:0] current_carry;
  reg  [28:0] current_re_wide;
  reg  [28:0] current_im_wide;
  reg  [47:0] injection;

  // Stage 1: |V|^2 - 2^40, then dm = (|V|^2 >>> 20) - 2^20
  wire [47:0] magnitude_tree_sum;
  wire [47:0] magnitude_tree_carry;

  nsol_product_tree #(
    .A_WIDTH(24),
    .B_WIDTH(24),
    .TERMS(2),
    .OUT_WIDTH(48)
  ) u_magnitude (
    .a(voltage1),
    .b(voltage1),
    .negate(2'b00),
    .addend(48'hFF00_0000_0000),
    .sum(magnitude_tree_sum),
    .carry(magnitude_tree_carry)
  );

  wire [47:0] magnitude = magnitude_sum + magnitude_carry;

  // Stage 2: (y0 << 20) + y1 * dm, real part first
  wire [13:0] slope = second ? coefficients[13:0] : coefficients[27:14];
  wire [13:0] offset = second ? coefficients[41:28] : coefficients[55:42];
  wire [41:0] admittance_tree_sum;
  wire [41:0] admittance_tree_carry;

  nsol_product_tree #(
    .A_WIDTH(28),
    .B_WIDTH(14),
    .TERMS(1),
    .OUT_WIDTH(42)
  ) u_admittance (
    .a(deviation),
    .b(slope),
    .negate(1'b0),
    .addend({{8{offset[13]}}, offset, 20'h00000}),
    .sum(admittance_tree_sum),
    .carry(admittance_tree_carry)
  );

  // Resolves the real part in the second cycle of stage 2, the imaginary part in the first of stage 3
  wire [41:0] admittance_full = admittance_sum + admittance_carry;

  wire boundary_push = valid2 && !second && coefficients[63];
  wire [BOUNDARY_COUNT_WIDTH-1:0] boundary_count;

  nsol_sync_fifo #(
    .WIDTH(56),
    .DEPTH(BOUNDARY_DEPTH)
  ) u_boundary_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(boundary_push),
    .push_data({slot2, voltage2}),
    .pop(bnd_word_ready),
    .head({bnd_word_slot, bnd_word_value}),
    .empty(boundary_empty),
    .full(),
    .count(boundary_count),
    .overflow()
  );

  assign bnd_word_valid = !boundary_empty;
  assign close_ready = second && (boundary_count + valid1 + valid2 < BOUNDARY_DEPTH);
  assign mach_read = valid2 && !second && coefficients[62];
  assign mach_index = coefficients[61:56];

  // Stage 3: y = sat24(... >>> 10), Norton current of the generator
  wire clamp_y_re = (admittance_re_wide[31:23] != 9'h000) && (admittance_re_wide[31:23] != 9'h1FF);
  wire clamp_y_im = (admittance_im_wide[31:23] != 9'h000) && (admittance_im_wide[31:23] != 9'h1FF);

  // Stage 4: IN*2^20 + 2^20 - 1 - y*V, which gives IN - ((y*V) >>> 20) after the shift
  wire [47:0] current_voltage = second ? {voltage4[23:0], voltage4[47:24]} : voltage4;
  wire [23:0] current_norton = second ? norton[23:0] : norton[47:24];
  wire [48:0] current_tree_sum;
  wire [48:0] current_tree_carry;

  nsol_product_tree #(
    .A_WIDTH(24),
    .B_WIDTH(24),
    .TERMS(2),
    .OUT_WIDTH(49)
  ) u_current (
    .a({admittance_im, admittance_re}),
    .b({current_voltage[23:0], current_voltage[47:24]}),
    .negate({second, 1'b1}),
    .addend({{5{current_norton[23]}}, current_norton, 20'hFFFFF}),
    .sum(current_tree_sum),
    .carry(current_tree_carry)
  );

  // Resolves the real part in the second cycle of stage 4, the imaginary part in the first of stage 5
  wire [48:0] current_full = current_sum + current_carry;

  // Stage 5: J = sat24
  wire clamp_j_re = (current_re_wide[28:23] != 6'h00) && (current_re_wide[28:23] != 6'h3F);
  wire clamp_j_im = (current_im_wide[28:23] != 6'h00) && (current_im_wide[28:23] != 6'h3F);

  always @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      coeff_ce <= 1'b0;
    end else begin
      second <= !second;
      coeff_ce <= take;
      if (advance) begin
        valid1 <= take;
        valid2 <= valid1;
        valid3 <= valid2;
        valid4 <= valid3;
        valid5 <= valid4;
        valid6 <= valid5;
      end
    end
  end

  // Stage registers load once per close, the first-cycle results once per close too
  wire stage_clock;
  wire first_clock;

  nsol_clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance || !rst_n),
    .test_enable(scan_en),
    .gated_clk(stage_clock)
  );

  nsol_clock_gate u_first_gate (
    .clk(clk),
    .enable(!second || !rst_n),
    .test_enable(scan_en),
    .gated_clk(first_clock)
  );

  always @(posedge clk) begin
    admittance_sum <= admittance_tree_sum;
    admittance_carry <= admittance_tree_carry;
    current_sum <= current_tree_sum;
    current_carry <= current_tree_carry;
    if (take)
      coeff_addr <= close_slot;
  end

  always @(posedge first_clock) begin
    magnitude_sum <= magnitude_tree_sum;
    magnitude_carry <= magnitude_tree_carry;
    admittance_im_wide <= admittance_full[41:10];
    current_im_wide <= current_full[48:20];
  end

  always @(posedge stage_clock) begin
    slot1 <= close_slot;
    voltage1 <= close_value;

    slot2 <= slot1;
    voltage2 <= voltage1;
    deviation <= magnitude[47:20];
    coefficients <= coeff_rdata;

    slot3 <= slot2;
    voltage3 <= voltage2;
    generator3 <= coefficients[62];
    admittance_re_wide <= admittance_full[41:10];

    slot4 <= slot3;
    voltage4 <= voltage3;
    admittance_re <= clamp_y_re ? {admittance_re_wide[31], {23{~admittance_re_wide[31]}}} : admittance_re_wide[23:0];
    admittance_im <= clamp_y_im ? {admittance_im_wide[31], {23{~admittance_im_wide[31]}}} : admittance_im_wide[23:0];
    norton <= generator3 ? {mach_rdata[215:192], mach_rdata[239:216]} : 48'h0;

    slot5 <= slot4;
    current_re_wide <= current_full[48:20];

    slot6 <= slot5;
    injection[47:24] <= clamp_j_re ? {current_re_wide[28], {23{~current_re_wide[28]}}} : current_re_wide[23:0];
    injection[23:0] <= clamp_j_im ? {current_im_wide[28], {23{~current_im_wide[28]}}} : current_im_wide[23:0];
  end

  assign write_valid = valid6 && !second;
  assign write_slot = slot6;
  assign write_value = injection;

  assign empty = !(valid1 || valid2 || valid3 || valid4 || valid5 || valid6);
  assign overflow = advance && ((valid3 && (clamp_y_re || clamp_y_im)) || (valid5 && (clamp_j_re || clamp_j_im)));

endmodule
