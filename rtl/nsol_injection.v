// Injection unit
//
// The port block owns the injection memory and feeds the lanes, the next-injection
// pipeline turns backward closes into injection writes and boundary words, and the
// integrator runs the swing equation once per step. Inbound currents and generator current
// changes share the read-add-write path of the port. Inbound adds start only after every
// backward close has left the queues and the pipeline, so they follow the last
// next-injection write at the port.
module nsol_injection #(
  parameter LANES = 2,
  parameter SOL_READ_LATENCY = 2,
  parameter CLOSE_DEPTH = 20,
  parameter HOLD_RESERVE = 14,
  parameter PREFETCH_DEPTH = 4,
  parameter BOUNDARY_DEPTH = 4
) (
  input                   clk,
  input                   rst_n,
  input                   scan_en,

  input                   iteration_start,
  input  [LANES-1:0]      lane_forward_done,
  input                   inbound_enable,
  input                   integrate_start,
  output reg              drained,
  output reg              integrate_done,
  output reg              overflow,
  output reg              queue_error,
  input  [23:0]           angle_gain,

  output [LANES-1:0]      rhs_valid,
  output [48*LANES-1:0]   rhs_data,
  input  [LANES-1:0]      rhs_pop,
  output [LANES-1:0]      prev_valid,
  output [48*LANES-1:0]   prev_data,
  input  [LANES-1:0]      prev_pop,
  input  [LANES-1:0]      save_we,
  input  [8*LANES-1:0]    save_slot,
  input  [48*LANES-1:0]   save_data,
  input  [LANES-1:0]      bclose_we,
  input  [8*LANES-1:0]    bclose_slot,
  input  [48*LANES-1:0]   bclose_value,
  output [LANES-1:0]      hold_issue,

  output                  bnd_word_valid,
  output [7:0]            bnd_word_slot,
  output [47:0]           bnd_word_value,
  input                   bnd_word_ready,
  input                   in_valid,
  input  [7:0]            in_slot,
  input  [47:0]           in_current,
  output                  in_ready,

  output                  inj_ce,
  output                  inj_we,
  output [7:0]            inj_addr,
  output [63:0]           inj_wdata,
  input  [63:0]           inj_rdata,

  output                  coeff_ce,
  output [7:0]            coeff_addr,
  input  [63:0]           coeff_rdata,

  output reg              mach_ce,
  output reg              mach_we,
  output reg [5:0]        mach_addr,
  output [255:0]          mach_wdata,
  input  [255:0]          mach_rdata,

  output                  sine_ce,
  output [7:0]            sine_addr,
  input  [63:0]           sine_rdata,

  output                  sol_rd_en,
  output [7:0]            sol_rd_slot,
  input  [47:0]           sol_rd_data
);

  wire        close_valid;
  wire [7:0]  close_slot;
  wire [47:0] close_value;
  wire        close_ready;
  wire        write_valid;
  wire [7:0]  write_slot;
  wire [47:0] write_value;
  wire        add_valid;
  wire [7:0]  add_slot;
  wire [49:0] add_delta;
  wire        add_ready;
  wire        add_idle;
  wire        closes_empty;
  wire        port_idle;
  wire        port_queue_error;
  wire        port_overflow;
  wire        pipeline_empty;
  wire        boundary_empty;
  wire        pipeline_overflow;
  wire        pipeline_mach_read;
  wire [5:0]  pipeline_mach_index;
  wire        integrator_active;
  wire        integrator_done;
  wire        integrator_mach_read;
  wire        integrator_mach_write;
  wire [5:0]  integrator_mach_index;
  wire        integrator_add_valid;
  wire [7:0]  integrator_add_slot;
  wire [49:0] integrator_add_delta;
  wire        integrator_overflow;

  // Adds may start once no backward close is left ahead of them
  wire quiet = closes_empty && pipeline_empty;

  assign in_ready = inbound_enable && quiet && add_ready && !integrator_active;
  assign add_valid = integrator_active ? integrator_add_valid : (in_valid && in_ready);
  assign add_slot = integrator_active ? integrator_add_slot : in_slot;
  assign add_delta = integrator_active ? integrator_add_delta : {in_current[47], in_current[47:24], in_current[23], in_current[23:0]};

  nsol_injection_port #(
    .LANES(LANES),
    .CLOSE_DEPTH(CLOSE_DEPTH),
    .HOLD_RESERVE(HOLD_RESERVE),
    .PREFETCH_DEPTH(PREFETCH_DEPTH)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .iteration_start(iteration_start),
    .lane_forward_done(lane_forward_done),
    .rhs_valid(rhs_valid),
    .rhs_data(rhs_data),
    .rhs_pop(rhs_pop),
    .prev_valid(prev_valid),
    .prev_data(prev_data),
    .prev_pop(prev_pop),
    .save_we(save_we),
    .save_slot(save_slot),
    .save_data(save_data),
    .bclose_we(bclose_we),
    .bclose_slot(bclose_slot),
    .bclose_value(bclose_value),
    .hold_issue(hold_issue),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .close_value(close_value),
    .close_ready(close_ready),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_value(write_value),
    .add_valid(add_valid),
    .add_slot(add_slot),
    .add_delta(add_delta),
    .add_ready(add_ready),
    .add_enable(quiet),
    .add_idle(add_idle),
    .closes_empty(closes_empty),
    .idle(port_idle),
    .queue_error(port_queue_error),
    .overflow(port_overflow),
    .inj_ce(inj_ce),
    .inj_we(inj_we),
    .inj_addr(inj_addr),
    .inj_wdata(inj_wdata),
    .inj_rdata(inj_rdata)
  );

  nsol_next_injection #(
    .BOUNDARY_DEPTH(BOUNDARY_DEPTH)
  ) u_next_injection (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .close_value(close_value),
    .close_ready(close_ready),
    .coeff_ce(coeff_ce),
    .coeff_addr(coeff_addr),
    .coeff_rdata(coeff_rdata),
    .mach_read(pipeline_mach_read),
    .mach_index(pipeline_mach_index),
    .mach_rdata(mach_rdata),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_value(write_value),
    .bnd_word_valid(bnd_word_valid),
    .bnd_word_slot(bnd_word_slot),
    .bnd_word_value(bnd_word_value),
    .bnd_word_ready(bnd_word_ready),
    .empty(pipeline_empty),
    .boundary_empty(boundary_empty),
    .overflow(pipeline_overflow)
  );

  nsol_integrator #(
    .SOL_READ_LATENCY(SOL_READ_LATENCY)
  ) u_integrator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(integrate_start),
    .angle_gain(angle_gain),
    .active(integrator_active),
    .done(integrator_done),
    .mach_read(integrator_mach_read),
    .mach_write(integrator_mach_write),
    .mach_index(integrator_mach_index),
    .mach_wdata(mach_wdata),
    .mach_rdata(mach_rdata),
    .sine_ce(sine_ce),
    .sine_addr(sine_addr),
    .sine_rdata(sine_rdata),
    .sol_rd_en(sol_rd_en),
    .sol_rd_slot(sol_rd_slot),
    .sol_rd_data(sol_rd_data),
    .add_valid(integrator_add_valid),
    .add_slot(integrator_add_slot),
    .add_delta(integrator_add_delta),
    .add_ready(add_ready),
    .add_idle(add_idle),
    .overflow(integrator_overflow)
  );

  // Machine memory port, shared by the pipeline (solver running) and the integrator
  always @(posedge clk) begin
    if (!rst_n) begin
      mach_ce <= 1'b0;
      mach_we <= 1'b0;
    end else begin
      mach_ce <= pipeline_mach_read | integrator_mach_read | integrator_mach_write;
      mach_we <= integrator_mach_write;
    end
  end

  always @(posedge clk) begin
    mach_addr <= integrator_active ? integrator_mach_index : pipeline_mach_index;
  end

  // Status
  always @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
      integrate_done <= 1'b0;
      overflow <= 1'b0;
      queue_error <= 1'b0;
    end else begin
      drained <= port_idle && pipeline_empty && boundary_empty && !integrator_active && !mach_ce && !(|save_we) && !(|bclose_we) && !iteration_start && !integrate_start;
      integrate_done <= integrator_done;
      overflow <= port_overflow | pipeline_overflow | integrator_overflow;
      queue_error <= port_queue_error;
    end
  end

endmodule
