// ASAP7 SDFHx1 scan flop, written from its Liberty ff group (output QN only)
module SDFHx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire D,
  input  wire SE,
  input  wire SI,
  output reg  QN
);

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule
