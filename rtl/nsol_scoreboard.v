// Done bits of every slot in each pass, cleared at iteration start and set by the broadcasts.
// A lookup answers in the same cycle and counts a broadcast that is waiting in a lane's
// write register as done, because every copy latches that write at the same edge as the
// read that the lookup allows.
module nsol_scoreboard #(
  parameter LANES = 2
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  clear,

  input  wire [LANES-1:0]      set_we,
  input  wire [8*LANES-1:0]    set_slot,
  input  wire [LANES-1:0]      set_pass,

  input  wire [8*LANES-1:0]    query_slot,
  input  wire [LANES-1:0]      query_pass,
  output reg  [LANES-1:0]      query_done,

  input  wire [8*LANES-1:0]    own_slot,
  output reg  [LANES-1:0]      own_forward_done
);

  // Done bits, index {pass, slot}
  reg [511:0] done;

  integer l;
  integer i;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      done <= 512'd0;
    end else begin
      for (l = 0; l < LANES; l = l + 1) begin
        if (set_we[l])
          done[{set_pass[l], set_slot[8*l +: 8]}] <= 1'b1;
      end
    end
  end

  // Lookups
  always @* begin
    for (l = 0; l < LANES; l = l + 1) begin
      query_done[l]       = done[{query_pass[l], query_slot[8*l +: 8]}];
      own_forward_done[l] = done[{1'b0, own_slot[8*l +: 8]}];
      for (i = 0; i < LANES; i = i + 1) begin
        if (set_we[i] && set_pass[i] == query_pass[l] && set_slot[8*i +: 8] == query_slot[8*l +: 8])
          query_done[l] = 1'b1;
        if (set_we[i] && !set_pass[i] && set_slot[8*i +: 8] == own_slot[8*l +: 8])
          own_forward_done[l] = 1'b1;
      end
    end
  end

endmodule
