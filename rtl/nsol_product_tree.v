// Carry-save sum of signed products plus an addend
//
// We form radix-4 Booth partial products for every term, keep them unsigned with a
// constant offset instead of sign extension, and reduce all rows with a 3:2 adder tree.
// The caller registers sum and carry and adds them in the next stage. sum + carry equals
// the sum of +-a[t]*b[t] plus addend modulo 2^OUT_WIDTH. Bit t of negate subtracts term t.
module nsol_product_tree #(
  parameter A_WIDTH = 24,
  parameter B_WIDTH = 24,
  parameter TERMS = 1,
  parameter OUT_WIDTH = 48
) (
  input  [TERMS*A_WIDTH-1:0] a,
  input  [TERMS*B_WIDTH-1:0] b,
  input  [TERMS-1:0]         negate,
  input  [OUT_WIDTH-1:0]     addend,
  output [OUT_WIDTH-1:0]     sum,
  output [OUT_WIDTH-1:0]     carry
);

  localparam DIGITS = (B_WIDTH + 1) / 2;
  localparam ROWS = TERMS * (DIGITS + 1) + 2;

  function integer rows_after;
    input integer levels;
    integer n;
    integer i;
    begin
      n = ROWS;
      for (i = 0; i < levels; i = i + 1)
        n = (n / 3) * 2 + (n % 3);
      rows_after = n;
    end
  endfunction

  function integer level_count;
    input integer unused;
    integer n;
    integer levels;
    begin
      n = ROWS;
      levels = 0;
      while (n > 2) begin
        n = (n / 3) * 2 + (n % 3);
        levels = levels + 1;
      end
      level_count = levels;
    end
  endfunction

  // Offset that replaces the sign extension of every partial product
  function [OUT_WIDTH-1:0] offset_constant;
    input integer unused;
    integer t;
    integer j;
    reg [OUT_WIDTH-1:0] value;
    reg [OUT_WIDTH-1:0] one;
    begin
      value = {OUT_WIDTH{1'b0}};
      one = {{(OUT_WIDTH-1){1'b0}}, 1'b1};
      for (t = 0; t < TERMS; t = t + 1)
        for (j = 0; j < DIGITS; j = j + 1)
          value = value - (one << (A_WIDTH + 2 * j));
      offset_constant = value;
    end
  endfunction

  localparam LEVELS = level_count(0);

  wire [OUT_WIDTH-1:0] tree [0:(LEVELS+1)*ROWS-1];

  genvar t;
  genvar j;
  genvar level;
  genvar k;

  // Booth partial products
  generate
    for (t = 0; t < TERMS; t = t + 1) begin : g_term
      wire [A_WIDTH-1:0] multiplicand = a[t*A_WIDTH +: A_WIDTH];
      wire [2*DIGITS:0] multiplier = {{(2*DIGITS-B_WIDTH){b[t*B_WIDTH+B_WIDTH-1]}}, b[t*B_WIDTH +: B_WIDTH], 1'b0};
      wire [OUT_WIDTH-1:0] negate_row;

      for (j = 0; j < DIGITS; j = j + 1) begin : g_digit
        wire [2:0] triple = multiplier[2*j+2:2*j];
        wire single = triple[1] ^ triple[0];
        wire double = triple[2] ? (~triple[1] & ~triple[0]) : (triple[1] & triple[0]);
        wire negative = triple[2] ^ negate[t];
        wire [A_WIDTH:0] magnitude = double ? {multiplicand, 1'b0} : (single ? {multiplicand[A_WIDTH-1], multiplicand} : {(A_WIDTH+1){1'b0}});
        wire [A_WIDTH:0] partial = negative ? ~magnitude : magnitude;
        wire [OUT_WIDTH+A_WIDTH:0] row = {{OUT_WIDTH{1'b0}}, ~partial[A_WIDTH], partial[A_WIDTH-1:0]} << (2 * j);

        assign tree[t*(DIGITS+1)+j] = row[OUT_WIDTH-1:0];
        assign negate_row[2*j] = negative;
        if (2 * j + 1 < OUT_WIDTH) begin : g_gap
          assign negate_row[2*j+1] = 1'b0;
        end
      end

      if (2 * DIGITS < OUT_WIDTH) begin : g_upper
        assign negate_row[OUT_WIDTH-1:2*DIGITS] = {(OUT_WIDTH-2*DIGITS){1'b0}};
      end

      assign tree[t*(DIGITS+1)+DIGITS] = negate_row;
    end
  endgenerate

  assign tree[ROWS-2] = offset_constant(0);
  assign tree[ROWS-1] = addend;

  // 3:2 reduction, one level of full adders per tree level
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      localparam COUNT = rows_after(level);
      localparam GROUPS = COUNT / 3;
      localparam BASE = level * ROWS;
      localparam NEXT = (level + 1) * ROWS;

      for (k = 0; k < GROUPS; k = k + 1) begin : g_adder
        wire [OUT_WIDTH-1:0] x = tree[BASE+3*k];
        wire [OUT_WIDTH-1:0] y = tree[BASE+3*k+1];
        wire [OUT_WIDTH-1:0] z = tree[BASE+3*k+2];
        wire [OUT_WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);

        assign tree[NEXT+2*k] = x ^ y ^ z;
        assign tree[NEXT+2*k+1] = {majority[OUT_WIDTH-2:0], 1'b0};
      end

      for (k = 0; k < COUNT - 3 * GROUPS; k = k + 1) begin : g_pass
        assign tree[NEXT+2*GROUPS+k] = tree[BASE+3*GROUPS+k];
      end
    end
  endgenerate

  assign sum = tree[LEVELS*ROWS];
  assign carry = tree[LEVELS*ROWS+1];

endmodule
