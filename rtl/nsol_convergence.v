// Convergence monitor
//
// Every backward close contributes max(|x_re - vp_re|, |x_im - vp_im|) to the running
// maximum of the iteration, three cycles after the close. At the snapshot we register the
// maximum, the overflow flag and the converged decision, and clear the overflow flag so
// that an overflow raised after the snapshot counts in the next iteration.
module nsol_convergence #(
  parameter LANES = 2
) (
  input                   clk,
  input                   rst_n,
  input                   iteration_start,
  input  [LANES-1:0]      bclose_we,
  input  [48*LANES-1:0]   bclose_value,
  input  [48*LANES-1:0]   bclose_prev,
  input                   overflow,
  input                   snapshot,
  input  [23:0]           tolerance,
  output reg [24:0]       max_delta,
  output reg              converged,
  output reg              overflow_flag
);

  reg  [LANES-1:0] valid1;
  reg  [LANES-1:0] valid2;
  reg  [24:0] difference_re [0:LANES-1];
  reg  [24:0] difference_im [0:LANES-1];
  reg  [24:0] magnitude_re [0:LANES-1];
  reg  [24:0] magnitude_im [0:LANES-1];
  reg  [24:0] change [0:LANES-1];
  reg  [24:0] running_max;
  reg  [24:0] candidate;
  reg         overflow_seen;

  integer lane;
  integer magnitude_lane;
  integer candidate_lane;

  // Difference, then the larger magnitude per lane
  always @* begin
    for (magnitude_lane = 0; magnitude_lane < LANES; magnitude_lane = magnitude_lane + 1) begin
      magnitude_re[magnitude_lane] = difference_re[magnitude_lane][24] ? -difference_re[magnitude_lane] : difference_re[magnitude_lane];
      magnitude_im[magnitude_lane] = difference_im[magnitude_lane][24] ? -difference_im[magnitude_lane] : difference_im[magnitude_lane];
    end
  end

  always @(posedge clk) begin
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      difference_re[lane] <= {bclose_value[48*lane+47], bclose_value[48*lane+24 +: 24]} - {bclose_prev[48*lane+47], bclose_prev[48*lane+24 +: 24]};
      difference_im[lane] <= {bclose_value[48*lane+23], bclose_value[48*lane +: 24]} - {bclose_prev[48*lane+23], bclose_prev[48*lane +: 24]};
      change[lane] <= (magnitude_re[lane] > magnitude_im[lane]) ? magnitude_re[lane] : magnitude_im[lane];
    end
  end

  always @* begin
    candidate = running_max;
    for (candidate_lane = 0; candidate_lane < LANES; candidate_lane = candidate_lane + 1) begin
      if (valid2[candidate_lane] && change[candidate_lane] > candidate)
        candidate = change[candidate_lane];
    end
  end

  // Running maximum and snapshot
  always @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= {LANES{1'b0}};
      valid2 <= {LANES{1'b0}};
      running_max <= 25'd0;
      overflow_seen <= 1'b0;
      max_delta <= 25'd0;
      converged <= 1'b0;
      overflow_flag <= 1'b0;
    end else begin
      valid1 <= bclose_we;
      valid2 <= valid1;
      if (iteration_start)
        running_max <= 25'd0;
      else
        running_max <= candidate;
      if (snapshot) begin
        max_delta <= running_max;
        converged <= (running_max <= {1'b0, tolerance}) && !overflow_seen && !overflow;
        overflow_flag <= overflow_seen | overflow;
        overflow_seen <= 1'b0;
      end else if (overflow) begin
        overflow_seen <= 1'b1;
      end
    end
  end

endmodule
