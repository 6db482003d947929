// Two-stage complex multiplier, product = a * b + ADDEND in each part (exact).
// We split b into a signed upper half and an unsigned lower half, so the first stage holds
// eight narrow real products and nothing else. The second stage, left combinational for the
// caller's register, adds the shifted products and the constant in one carry-save sum.
module nsol_complex_multiplier #(
  parameter A_WIDTH = 24,
  parameter B_WIDTH = 24,
  parameter ADDEND  = 0
) (
  input  wire                              clk,
  input  wire signed [A_WIDTH-1:0]         a_re,
  input  wire signed [A_WIDTH-1:0]         a_im,
  input  wire signed [B_WIDTH-1:0]         b_re,
  input  wire signed [B_WIDTH-1:0]         b_im,
  output wire signed [A_WIDTH+B_WIDTH:0]   product_re,
  output wire signed [A_WIDTH+B_WIDTH:0]   product_im
);

  localparam LOW        = B_WIDTH / 2;
  localparam HIGH       = B_WIDTH - LOW;
  localparam HIGH_WIDTH = A_WIDTH + HIGH;
  localparam LOW_WIDTH  = A_WIDTH + LOW + 1;

  // Operand halves
  wire signed [HIGH-1:0] b_re_high = b_re[B_WIDTH-1:LOW];
  wire signed [HIGH-1:0] b_im_high = b_im[B_WIDTH-1:LOW];
  wire signed [LOW:0]    b_re_low  = {1'b0, b_re[LOW-1:0]};
  wire signed [LOW:0]    b_im_low  = {1'b0, b_im[LOW-1:0]};

  // Stage 1: real partial products
  reg signed [HIGH_WIDTH-1:0] re_re_high;
  reg signed [HIGH_WIDTH-1:0] im_im_high;
  reg signed [HIGH_WIDTH-1:0] re_im_high;
  reg signed [HIGH_WIDTH-1:0] im_re_high;
  reg signed [LOW_WIDTH-1:0]  re_re_low;
  reg signed [LOW_WIDTH-1:0]  im_im_low;
  reg signed [LOW_WIDTH-1:0]  re_im_low;
  reg signed [LOW_WIDTH-1:0]  im_re_low;

  always @(posedge clk) begin
    re_re_high <= a_re * b_re_high;
    im_im_high <= a_im * b_im_high;
    re_im_high <= a_re * b_im_high;
    im_re_high <= a_im * b_re_high;
    re_re_low  <= a_re * b_re_low;
    im_im_low  <= a_im * b_im_low;
    re_im_low  <= a_re * b_im_low;
    im_re_low  <= a_im * b_re_low;
  end

  // Stage 2: sum of the shifted products
  wire signed [A_WIDTH+B_WIDTH:0] addend = ADDEND;

  assign product_re = (re_re_high <<< LOW) - (im_im_high <<< LOW) + re_re_low - im_im_low + addend;
  assign product_im = (re_im_high <<< LOW) + (im_re_high <<< LOW) + re_im_low + im_re_low + addend;

endmodule
