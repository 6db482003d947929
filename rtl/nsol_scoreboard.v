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
  output wire [LANES-1:0]      query_done,

  input  wire [8*LANES-1:0]    own_slot,
  output wire [LANES-1:0]      own_forward_done
);

  // Done bits, index {pass, slot}
  reg  [511:0] done;
  wire [511:0] set_bits [0:LANES];

  assign set_bits[0] = 512'd0;

  genvar l;
  genvar i;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_set
      wire [8:0]   index   = {set_pass[l], set_slot[8*l +: 8]};
      wire [511:0] decoded = set_we[l] ? 512'd1 << index : 512'd0;

      assign set_bits[l+1] = set_bits[l] | decoded;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n || clear)
      done <= 512'd0;
    else
      done <= done | set_bits[LANES];
  end

  // Lookups, with the broadcasts pending in the write registers
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_query
      wire [7:0] slot     = query_slot[8*l +: 8];
      wire [7:0] own      = own_slot[8*l +: 8];
      wire       pass     = query_pass[l];
      wire [LANES-1:0] pending_query;
      wire [LANES-1:0] pending_own;

      for (i = 0; i < LANES; i = i + 1) begin : g_pending
        assign pending_query[i] = set_we[i] && set_pass[i] == pass && set_slot[8*i +: 8] == slot;
        assign pending_own[i]   = set_we[i] && !set_pass[i] && set_slot[8*i +: 8] == own;
      end

      assign query_done[l]       = done[{pass, slot}] || |pending_query;
      assign own_forward_done[l] = done[{1'b0, own}] || |pending_own;
    end
  endgenerate

endmodule
