// Step and iteration control with the register file on clk. A step runs iterations until
// the stop decision, each one a forward and backward pass, a drain of the injection unit,
// the end-of-iteration word and, when INBOUND_COUNT is not zero, the inbound phase that
// brings the stop bit. The step then integrates the machines and streams the results.
// Register accesses arrive from the AXI side as a request held for one aclk cycle.
module nsol_sequencer #(
  parameter LANES = 2
) (
  input  wire             clk,
  input  wire             rst_n,

  input  wire             aclk_phase,
  input  wire             request,
  input  wire             request_write,
  input  wire [9:0]       request_address,
  input  wire [23:0]      request_wdata,
  input  wire [2:0]       request_wstrb,
  output reg              response,
  output reg  [31:0]      response_data,
  output reg              irq_request,

  output reg              owner_load,
  output reg              owner_integrate,
  output reg              owner_result,

  output reg              iteration_start,
  input  wire [LANES-1:0] backward_done,

  input  wire             drained,
  output reg              inbound_enable,
  output reg              integrate_start,
  input  wire             integrate_done,
  input  wire             queue_error,
  output reg  [23:0]      angle_gain,

  output reg              snapshot,
  output reg  [23:0]      tolerance,
  input  wire [24:0]      max_delta,
  input  wire             converged,
  input  wire             overflow_flag,
  input  wire             overflow,

  output reg              end_request,
  output wire [2:0]       end_flags,
  output wire [15:0]      end_iteration,
  input  wire             end_sent,
  output reg  [8:0]       inbound_expected,
  input  wire             inbound_end,
  input  wire             inbound_stop,
  input  wire             exchange_error,

  output reg              load_enable,
  input  wire             load_busy,
  input  wire             load_done,
  input  wire             load_error,

  output reg              result_start,
  input  wire             result_done
);

  localparam [3:0] LANE_COUNT = LANES;

  localparam [3:0] IDLE = 4'd0;
  localparam [3:0] STARTING = 4'd1;
  localparam [3:0] ITERATION_BEGIN = 4'd2;
  localparam [3:0] SOLVE = 4'd3;
  localparam [3:0] DRAIN = 4'd4;
  localparam [3:0] SNAPSHOT = 4'd5;
  localparam [3:0] END_WORD = 4'd6;
  localparam [3:0] END_WAIT = 4'd7;
  localparam [3:0] INBOUND = 4'd8;
  localparam [3:0] INBOUND_DRAIN = 4'd9;
  localparam [3:0] DECIDE = 4'd10;
  localparam [3:0] INTEGRATE = 4'd11;
  localparam [3:0] RESULTS = 4'd12;

  localparam [9:0] CONFIG_WORD = 10'd0;
  localparam [9:0] CONTROL_WORD = 10'd1;
  localparam [9:0] STATUS_WORD = 10'd2;
  localparam [9:0] TOLERANCE_WORD = 10'd3;
  localparam [9:0] CAP_WORD = 10'd4;
  localparam [9:0] INBOUND_WORD = 10'd5;
  localparam [9:0] ANGLE_WORD = 10'd6;
  localparam [9:0] STEP_COUNT_WORD = 10'd7;
  localparam [9:0] ITERATIONS_WORD = 10'd8;
  localparam [9:0] MAX_DELTA_WORD = 10'd9;
  localparam [9:0] CYCLES_WORD = 10'd10;
  localparam [9:0] IRQ_MASK_WORD = 10'd11;

  // aclk phase and request pickup
  // aclk_phase toggles on every aclk edge, so its clk sample changes only in the clk cycle
  // that ends on an aclk edge. It stops during an AXI reset, which also stops the pickup.
  reg phase_sample;
  reg phase_previous;
  reg request_sample;
  reg response_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase_sample <= 1'b0;
      phase_previous <= 1'b0;
      request_sample <= 1'b0;
    end else begin
      phase_sample <= aclk_phase;
      phase_previous <= phase_sample;
      request_sample <= request;
    end
  end

  wire access = request_sample && (phase_sample != phase_previous);
  wire register_write = access && request_write;

  always @(posedge clk) begin
    if (!rst_n) begin
      response_first <= 1'b0;
      response <= 1'b0;
    end else begin
      response_first <= access;
      response <= access || response_first;
    end
  end

  // write decode
  wire write_control = register_write && request_address == CONTROL_WORD;
  wire write_status = register_write && request_address == STATUS_WORD && request_wstrb[0];
  wire write_tolerance = register_write && request_address == TOLERANCE_WORD;
  wire write_cap = register_write && request_address == CAP_WORD;
  wire write_inbound = register_write && request_address == INBOUND_WORD;
  wire write_angle = register_write && request_address == ANGLE_WORD;
  wire write_irq_mask = register_write && request_address == IRQ_MASK_WORD && request_wstrb[0];
  wire [7:1] status_clear = write_status ? request_wdata[7:1] : 7'd0;

  // state
  reg [3:0]  state;
  reg [3:0]  state_next;
  reg [15:0] iteration;
  reg [15:0] iteration_cycles;
  reg [15:0] cycle_count;
  reg [31:0] step_count;
  reg [24:0] last_max_delta;
  reg [15:0] iteration_cap;
  reg [8:0]  inbound_count;
  reg        irq_enable;
  reg [7:1]  irq_mask;
  reg        cap_reached;
  reg        inbound_taken;
  reg        stop_received;
  reg        step_done;
  reg        cap_end;
  reg        overflow_seen;
  reg        queue_error_seen;
  reg        load_done_seen;
  reg        load_error_seen;
  reg        exchange_error_seen;
  reg        last_converged;
  reg        held_cap_end;
  reg        held_converged;

  wire start_command = write_control && request_wstrb[0] && request_wdata[0] && state == IDLE;
  wire stop = inbound_taken ? stop_received : (converged || cap_reached);
  wire step_end = state == RESULTS && result_done;

  always @* begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_command) state_next = STARTING;
      end
      STARTING: begin
        if (!load_busy) state_next = ITERATION_BEGIN;
      end
      ITERATION_BEGIN: begin
        state_next = SOLVE;
      end
      SOLVE: begin
        if (&backward_done) state_next = DRAIN;
      end
      DRAIN: begin
        if (drained) state_next = SNAPSHOT;
      end
      SNAPSHOT: begin
        state_next = END_WORD;
      end
      END_WORD: begin
        state_next = END_WAIT;
      end
      END_WAIT: begin
        if (end_sent) state_next = (inbound_expected != 9'd0) ? INBOUND : DECIDE;
      end
      INBOUND: begin
        if (inbound_end) state_next = INBOUND_DRAIN;
      end
      INBOUND_DRAIN: begin
        if (drained) state_next = DECIDE;
      end
      DECIDE: begin
        state_next = stop ? INTEGRATE : ITERATION_BEGIN;
      end
      INTEGRATE: begin
        if (integrate_done) state_next = RESULTS;
      end
      RESULTS: begin
        if (result_done) state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // FSM and its registered outputs
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      iteration_start <= 1'b0;
      snapshot <= 1'b0;
      end_request <= 1'b0;
      integrate_start <= 1'b0;
      result_start <= 1'b0;
      inbound_enable <= 1'b0;
      owner_load <= 1'b1;
      owner_integrate <= 1'b0;
      owner_result <= 1'b0;
      load_enable <= 1'b0;
      inbound_taken <= 1'b0;
      stop_received <= 1'b0;
    end else begin
      state <= state_next;
      iteration_start <= state_next == ITERATION_BEGIN;
      snapshot <= state_next == SNAPSHOT;
      end_request <= state_next == END_WORD;
      integrate_start <= state_next == INTEGRATE && state != INTEGRATE;
      result_start <= state_next == RESULTS && state != RESULTS;
      inbound_enable <= state_next == INBOUND || state_next == INBOUND_DRAIN;
      owner_load <= state_next == IDLE || state_next == STARTING;
      owner_integrate <= state_next == INTEGRATE;
      owner_result <= state_next == RESULTS;
      load_enable <= state_next == IDLE;
      if (state == END_WAIT && end_sent) inbound_taken <= inbound_expected != 9'd0;
      if (state == INBOUND && inbound_end) stop_received <= inbound_stop;
    end
  end

  // iteration counters
  // The cap comparison and the inbound count are taken once per iteration, at the snapshot,
  // before the end word is formed. The end word's cap flag, the branch into the inbound phase,
  // the inbound word count, the stop decision and CAP_END therefore all use the same values,
  // even when the host writes ITERATION_CAP or INBOUND_COUNT during the iteration.
  wire [15:0] cap_limit = (iteration_cap == 16'd0) ? 16'd1 : iteration_cap;

  always @(posedge clk) begin
    if (!rst_n) begin
      iteration <= 16'd0;
      cycle_count <= 16'd0;
      iteration_cycles <= 16'd0;
      cap_reached <= 1'b0;
      inbound_expected <= 9'd0;
      last_max_delta <= 25'd0;
      step_count <= 32'd0;
    end else begin
      if (state == STARTING) begin
        iteration <= 16'd0;
      end else if (state == ITERATION_BEGIN && iteration != 16'hffff) begin
        iteration <= iteration + 16'd1;
      end

      if (state == ITERATION_BEGIN) begin
        cycle_count <= 16'd1;
      end else if (cycle_count != 16'hffff) begin
        cycle_count <= cycle_count + 16'd1;
      end

      if (state == DECIDE) iteration_cycles <= cycle_count;
      if (snapshot) begin
        cap_reached <= iteration >= cap_limit;
        inbound_expected <= inbound_count;
      end
      if (state == END_WORD) last_max_delta <= max_delta;
      if (step_end) step_count <= step_count + 32'd1;
    end
  end

  // status bits, a set wins over a clear in the same cycle
  // STEP_DONE keeps CONTROL.IRQ_ENABLE as a second enable, so that a host of release 1.0 that
  // never writes IRQ_MASK sees the same irq.
  wire [7:1] status_sticky = {exchange_error_seen, load_error_seen, load_done_seen, queue_error_seen,
                              overflow_seen, cap_end, step_done};
  wire [7:1] irq_enables = {irq_mask[7:2], irq_mask[1] || irq_enable};

  // stop flags held for the step end
  // CAP_END and CONVERGED are decided at the stop but enter STATUS only with STEP_DONE, so
  // that a busy step never shows them. Every stop loads both, so nothing passes to a later step.
  always @(posedge clk) begin
    if (!rst_n) begin
      held_cap_end <= 1'b0;
      held_converged <= 1'b0;
    end else if (state == DECIDE && stop) begin
      held_cap_end <= cap_reached && !converged;
      held_converged <= converged;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      step_done <= 1'b0;
      cap_end <= 1'b0;
      overflow_seen <= 1'b0;
      queue_error_seen <= 1'b0;
      load_done_seen <= 1'b0;
      load_error_seen <= 1'b0;
      exchange_error_seen <= 1'b0;
      last_converged <= 1'b0;
      irq_request <= 1'b0;
    end else begin
      step_done <= (step_done && !status_clear[1]) || step_end;
      cap_end <= (cap_end && !status_clear[2]) || (step_end && held_cap_end);
      overflow_seen <= (overflow_seen && !status_clear[3]) || overflow;
      queue_error_seen <= (queue_error_seen && !status_clear[4]) || queue_error;
      load_done_seen <= (load_done_seen && !status_clear[5]) || load_done;
      load_error_seen <= (load_error_seen && !status_clear[6]) || load_error;
      exchange_error_seen <= (exchange_error_seen && !status_clear[7]) || exchange_error;
      if (step_end) last_converged <= held_converged;
      irq_request <= |(status_sticky & irq_enables);
    end
  end

  // configuration registers with byte strobes
  always @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
      irq_mask <= 7'd0;
      tolerance <= 24'd0;
      iteration_cap <= 16'd0;
      inbound_count <= 9'd0;
      angle_gain <= 24'd0;
    end else begin
      if (write_control && request_wstrb[0]) irq_enable <= request_wdata[1];
      if (write_irq_mask) irq_mask <= request_wdata[7:1];
      if (write_tolerance && request_wstrb[0]) tolerance[7:0] <= request_wdata[7:0];
      if (write_tolerance && request_wstrb[1]) tolerance[15:8] <= request_wdata[15:8];
      if (write_tolerance && request_wstrb[2]) tolerance[23:16] <= request_wdata[23:16];
      if (write_cap && request_wstrb[0]) iteration_cap[7:0] <= request_wdata[7:0];
      if (write_cap && request_wstrb[1]) iteration_cap[15:8] <= request_wdata[15:8];
      if (write_inbound && request_wstrb[0]) inbound_count[7:0] <= request_wdata[7:0];
      if (write_inbound && request_wstrb[1]) inbound_count[8] <= request_wdata[8];
      if (write_angle && request_wstrb[0]) angle_gain[7:0] <= request_wdata[7:0];
      if (write_angle && request_wstrb[1]) angle_gain[15:8] <= request_wdata[15:8];
      if (write_angle && request_wstrb[2]) angle_gain[23:16] <= request_wdata[23:16];
    end
  end

  // read data
  reg [31:0] read_value;

  always @* begin
    case (request_address)
      CONFIG_WORD: read_value = {16'h4e53, 8'd8, 4'd0, LANE_COUNT};
      CONTROL_WORD: read_value = {30'd0, irq_enable, 1'b0};
      STATUS_WORD: read_value = {23'd0, last_converged, exchange_error_seen, load_error_seen,
                                 load_done_seen, queue_error_seen, overflow_seen, cap_end,
                                 step_done, state != IDLE};
      TOLERANCE_WORD: read_value = {8'd0, tolerance};
      CAP_WORD: read_value = {16'd0, iteration_cap};
      INBOUND_WORD: read_value = {23'd0, inbound_count};
      ANGLE_WORD: read_value = {8'd0, angle_gain};
      STEP_COUNT_WORD: read_value = step_count;
      ITERATIONS_WORD: read_value = {16'd0, iteration};
      MAX_DELTA_WORD: read_value = {7'd0, last_max_delta};
      CYCLES_WORD: read_value = {16'd0, iteration_cycles};
      IRQ_MASK_WORD: read_value = {24'd0, irq_mask, 1'b0};
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (access) response_data <= read_value;
  end

  // end-of-iteration word fields
  assign end_flags = {overflow_flag, cap_reached, converged};
  assign end_iteration = iteration;

endmodule
