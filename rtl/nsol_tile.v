// Network solver tile. The lanes solve the factored network against the injection currents,
// the injection unit turns each backward result into the next injection and integrates the
// machines when a step ends, and the sequencer runs the steps. Memory ownership follows the
// sequencer's phase: the load port while idle, the solver and injection unit while running,
// the injection unit while integrating and the result port while streaming results.
module nsol_tile #(
  parameter LANES = 1
) (
  input  wire         clk,
  input  wire         aclk,
  input  wire         rst_n,
  input  wire         aresetn,

  input  wire [127:0] load_data,
  input  wire         load_valid,
  input  wire         load_last,
  output wire         load_ready,

  input  wire [11:0]  s_axi_awaddr,
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  output wire [1:0]   s_axi_bresp,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  input  wire [11:0]  s_axi_araddr,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,
  output wire         irq,

  output wire [63:0]  result_data,
  output wire         result_valid,
  output wire         result_last,
  input  wire         result_ready,

  output wire [63:0]  bnd_out_data,
  output wire         bnd_out_valid,
  input  wire         bnd_out_ready,
  input  wire [63:0]  bnd_in_data,
  input  wire         bnd_in_valid,
  output wire         bnd_in_ready,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // solution copy read latency, as nsol_solution_copy implements it
  localparam COPY_READ_LATENCY = 2;

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // resets
  wire core_rst_n;
  wire axi_rst_n;

  nsol_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  nsol_reset_sync u_axi_reset (
    .clk(aclk),
    .rst_in_n(aresetn),
    .test_mode(test_mode),
    .rst_sync_n(axi_rst_n)
  );

  // sequencer and AXI side
  wire        aclk_phase;
  wire        request;
  wire        request_write;
  wire [9:0]  request_address;
  wire [23:0] request_wdata;
  wire [2:0]  request_wstrb;
  wire        response;
  wire [31:0] response_data;
  wire        irq_request;

  wire        owner_load;
  wire        owner_integrate;
  wire        owner_result;
  wire        iteration_start;
  wire        inbound_enable;
  wire        integrate_start;
  wire        integrate_done;
  wire        drained;
  wire        queue_error;
  wire [23:0] angle_gain;
  wire        snapshot;
  wire [23:0] tolerance;
  wire [24:0] max_delta;
  wire        converged;
  wire        overflow_flag;
  wire        overflow;
  wire        end_request;
  wire [2:0]  end_flags;
  wire [15:0] end_iteration;
  wire        end_sent;
  wire [8:0]  inbound_expected;
  wire        inbound_end;
  wire        inbound_stop;
  wire        exchange_error;
  wire        load_enable;
  wire        load_busy;
  wire        load_done;
  wire        load_error;
  wire        result_start;
  wire        result_done;

  wire [LANES-1:0] forward_done;
  wire [LANES-1:0] backward_done;
  wire [LANES-1:0] lane_overflow;
  wire             injection_overflow;

  assign overflow = (|lane_overflow) || injection_overflow;

  nsol_axi_slave u_axi (
    .aclk(aclk),
    .rst_n(axi_rst_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .aclk_phase(aclk_phase),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .request_wstrb(request_wstrb),
    .response(response),
    .response_data(response_data),
    .core_rst_n(core_rst_n),
    .irq_request(irq_request)
  );

  nsol_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .aclk_phase(aclk_phase),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .request_wstrb(request_wstrb),
    .response(response),
    .response_data(response_data),
    .irq_request(irq_request),
    .owner_load(owner_load),
    .owner_integrate(owner_integrate),
    .owner_result(owner_result),
    .iteration_start(iteration_start),
    .backward_done(backward_done),
    .drained(drained),
    .inbound_enable(inbound_enable),
    .integrate_start(integrate_start),
    .integrate_done(integrate_done),
    .queue_error(queue_error),
    .angle_gain(angle_gain),
    .snapshot(snapshot),
    .tolerance(tolerance),
    .max_delta(max_delta),
    .converged(converged),
    .overflow_flag(overflow_flag),
    .overflow(overflow),
    .end_request(end_request),
    .end_flags(end_flags),
    .end_iteration(end_iteration),
    .end_sent(end_sent),
    .inbound_expected(inbound_expected),
    .inbound_end(inbound_end),
    .inbound_stop(inbound_stop),
    .exchange_error(exchange_error),
    .load_enable(load_enable),
    .load_busy(load_busy),
    .load_done(load_done),
    .load_error(load_error),
    .result_start(result_start),
    .result_done(result_done)
  );

  // Clock gates
  // The load port runs only while the solver is idle and the result port only while results
  // stream. Both gates open during core reset so that their registers see the reset.
  wire load_clk;
  wire result_clk;

  nsol_clock_gate u_load_gate (
    .clk(clk),
    .enable(owner_load || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  nsol_clock_gate u_result_gate (
    .clk(clk),
    .enable(owner_result || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // load port
  wire [LANES-1:0] load_bank_we;
  wire [2:0]       load_bank_select;
  wire [7:0]       load_address;
  wire [63:0]      load_word;
  wire             load_injection_we;
  wire             load_coeff_we;
  wire             load_sine_we;
  wire             load_machine_we;
  wire             load_voltage_we;
  wire [255:0]     load_machine_wdata;

  nsol_load_port #(
    .LANES(LANES)
  ) u_load_port (
    .clk(load_clk),
    .rst_n(core_rst_n),
    .load_data(load_data),
    .load_valid(load_valid),
    .load_last(load_last),
    .load_ready(load_ready),
    .enable(load_enable),
    .busy(load_busy),
    .done(load_done),
    .error(load_error),
    .bank_we(load_bank_we),
    .bank_select(load_bank_select),
    .write_address(load_address),
    .write_data(load_word),
    .injection_we(load_injection_we),
    .coeff_we(load_coeff_we),
    .sine_we(load_sine_we),
    .machine_we(load_machine_we),
    .voltage_we(load_voltage_we),
    .machine_wdata(load_machine_wdata)
  );

  // lanes, their solution copies and the scoreboard
  wire [LANES-1:0]    close_we;
  wire [8*LANES-1:0]  close_slot;
  wire [48*LANES-1:0] close_value;
  wire [LANES-1:0]    lane_copy_rd_en;
  wire [8*LANES-1:0]  lane_copy_rd_slot;
  wire [48*LANES-1:0] copy_rd_data;
  wire [8*LANES-1:0]  sb_query_slot;
  wire [LANES-1:0]    sb_query_pass;
  wire [8*LANES-1:0]  sb_own_slot;
  wire [LANES-1:0]    sb_query_done;
  wire [LANES-1:0]    sb_own_forward_done;
  wire [LANES-1:0]    rhs_valid;
  wire [48*LANES-1:0] rhs_data;
  wire [LANES-1:0]    rhs_pop;
  wire [LANES-1:0]    prev_valid;
  wire [48*LANES-1:0] prev_data;
  wire [LANES-1:0]    prev_pop;
  wire [LANES-1:0]    save_we;
  wire [8*LANES-1:0]  save_slot;
  wire [48*LANES-1:0] save_data;
  wire [LANES-1:0]    bclose_we;
  wire [8*LANES-1:0]  bclose_slot;
  wire [48*LANES-1:0] bclose_value;
  wire [48*LANES-1:0] bclose_prev;
  wire [LANES-1:0]    hold_issue;

  // lane 0's copy is also read by the integrator and the result port
  wire       sol_rd_en;
  wire [7:0] sol_rd_slot;
  wire       result_copy_rd_en;
  wire [7:0] result_copy_rd_slot;

  wire       copy0_rd_en = owner_integrate ? sol_rd_en :
                           owner_result ? result_copy_rd_en : lane_copy_rd_en[0];
  wire [7:0] copy0_rd_slot = owner_integrate ? sol_rd_slot :
                             owner_result ? result_copy_rd_slot : lane_copy_rd_slot[7:0];

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      nsol_lane #(
        .LANE(l),
        .LANES(LANES)
      ) u_lane (
        .clk(clk),
        .rst_n(core_rst_n),
        .iteration_start(iteration_start),
        .forward_done(forward_done[l]),
        .backward_done(backward_done[l]),
        .load_we(load_bank_we[l]),
        .load_bank(load_bank_select),
        .load_addr(load_address),
        .load_data(load_word),
        .copy_rd_en(lane_copy_rd_en[l]),
        .copy_rd_slot(lane_copy_rd_slot[8*l +: 8]),
        .copy_rd_data(copy_rd_data[48*l +: 48]),
        .close_we(close_we[l]),
        .close_slot(close_slot[8*l +: 8]),
        .close_value(close_value[48*l +: 48]),
        .sb_query_slot(sb_query_slot[8*l +: 8]),
        .sb_query_pass(sb_query_pass[l]),
        .sb_own_slot(sb_own_slot[8*l +: 8]),
        .sb_query_done(sb_query_done[l]),
        .sb_own_forward_done(sb_own_forward_done[l]),
        .rhs_valid(rhs_valid[l]),
        .rhs_data(rhs_data[48*l +: 48]),
        .rhs_pop(rhs_pop[l]),
        .prev_valid(prev_valid[l]),
        .prev_data(prev_data[48*l +: 48]),
        .prev_pop(prev_pop[l]),
        .save_we(save_we[l]),
        .save_slot(save_slot[8*l +: 8]),
        .save_data(save_data[48*l +: 48]),
        .bclose_we(bclose_we[l]),
        .bclose_slot(bclose_slot[8*l +: 8]),
        .bclose_value(bclose_value[48*l +: 48]),
        .bclose_prev(bclose_prev[48*l +: 48]),
        .hold_issue(hold_issue[l]),
        .overflow(lane_overflow[l])
      );

      nsol_solution_copy #(
        .LANES(LANES)
      ) u_copy (
        .clk(clk),
        .rd_en(l == 0 ? copy0_rd_en : lane_copy_rd_en[l]),
        .rd_slot(l == 0 ? copy0_rd_slot : lane_copy_rd_slot[8*l +: 8]),
        .rd_data(copy_rd_data[48*l +: 48]),
        .wr_en(close_we),
        .wr_slot(close_slot),
        .wr_value(close_value),
        .load_we(load_voltage_we),
        .load_slot(load_address),
        .load_value(load_word[47:0])
      );
    end
  endgenerate

  nsol_scoreboard #(
    .LANES(LANES)
  ) u_scoreboard (
    .clk(clk),
    .rst_n(core_rst_n),
    .clear(iteration_start),
    .set_we(close_we),
    .set_slot(close_slot),
    .set_pass(bclose_we),
    .query_slot(sb_query_slot),
    .query_pass(sb_query_pass),
    .query_done(sb_query_done),
    .own_slot(sb_own_slot),
    .own_forward_done(sb_own_forward_done)
  );

  // injection unit and its memories
  wire         inj_ce;
  wire         inj_we;
  wire [7:0]   inj_addr;
  wire [63:0]  inj_wdata;
  wire [63:0]  inj_rdata;
  wire         coeff_ce;
  wire [7:0]   coeff_addr;
  wire [63:0]  coeff_rdata;
  wire         mach_ce;
  wire         mach_we;
  wire [5:0]   mach_addr;
  wire [255:0] mach_wdata;
  wire [255:0] mach_rdata;
  wire         sine_ce;
  wire [7:0]   sine_addr;
  wire [63:0]  sine_rdata;
  wire         bnd_word_valid;
  wire [7:0]   bnd_word_slot;
  wire [47:0]  bnd_word_value;
  wire         bnd_word_ready;
  wire         in_valid;
  wire [7:0]   in_slot;
  wire [47:0]  in_current;
  wire         in_ready;

  nsol_injection #(
    .LANES(LANES),
    .SOL_READ_LATENCY(COPY_READ_LATENCY)
  ) u_injection (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .iteration_start(iteration_start),
    .lane_forward_done(forward_done),
    .inbound_enable(inbound_enable),
    .integrate_start(integrate_start),
    .drained(drained),
    .integrate_done(integrate_done),
    .overflow(injection_overflow),
    .queue_error(queue_error),
    .angle_gain(angle_gain),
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
    .bnd_word_valid(bnd_word_valid),
    .bnd_word_slot(bnd_word_slot),
    .bnd_word_value(bnd_word_value),
    .bnd_word_ready(bnd_word_ready),
    .in_valid(in_valid),
    .in_slot(in_slot),
    .in_current(in_current),
    .in_ready(in_ready),
    .inj_ce(inj_ce),
    .inj_we(inj_we),
    .inj_addr(inj_addr),
    .inj_wdata(inj_wdata),
    .inj_rdata(inj_rdata),
    .coeff_ce(coeff_ce),
    .coeff_addr(coeff_addr),
    .coeff_rdata(coeff_rdata),
    .mach_ce(mach_ce),
    .mach_we(mach_we),
    .mach_addr(mach_addr),
    .mach_wdata(mach_wdata),
    .mach_rdata(mach_rdata),
    .sine_ce(sine_ce),
    .sine_addr(sine_addr),
    .sine_rdata(sine_rdata),
    .sol_rd_en(sol_rd_en),
    .sol_rd_slot(sol_rd_slot),
    .sol_rd_data(copy_rd_data[47:0])
  );

  nsol_convergence #(
    .LANES(LANES)
  ) u_convergence (
    .clk(clk),
    .rst_n(core_rst_n),
    .iteration_start(iteration_start),
    .bclose_we(bclose_we),
    .bclose_value(bclose_value),
    .bclose_prev(bclose_prev),
    .overflow(overflow),
    .snapshot(snapshot),
    .tolerance(tolerance),
    .max_delta(max_delta),
    .converged(converged),
    .overflow_flag(overflow_flag)
  );

  nsol_sram_256x64 u_injection_mem (
    .clk(clk),
    .ce(owner_load ? load_injection_we : inj_ce),
    .we(owner_load ? load_injection_we : inj_we),
    .addr(owner_load ? load_address : inj_addr),
    .wdata(owner_load ? load_word : inj_wdata),
    .rdata(inj_rdata)
  );

  nsol_sram_256x64 u_coeff_mem (
    .clk(clk),
    .ce(owner_load ? load_coeff_we : coeff_ce),
    .we(owner_load && load_coeff_we),
    .addr(owner_load ? load_address : coeff_addr),
    .wdata(load_word),
    .rdata(coeff_rdata)
  );

  nsol_sram_256x64 u_sine_mem (
    .clk(clk),
    .ce(owner_load ? load_sine_we : sine_ce),
    .we(owner_load && load_sine_we),
    .addr(owner_load ? load_address : sine_addr),
    .wdata(load_word),
    .rdata(sine_rdata)
  );

  // machine states: load port, result port or injection unit
  wire       result_machine_ce;
  wire [5:0] result_machine_address;

  nsol_sram_64x256 u_machine_mem (
    .clk(clk),
    .ce(owner_load ? load_machine_we : owner_result ? result_machine_ce : mach_ce),
    .we(owner_load ? load_machine_we : !owner_result && mach_we),
    .addr(owner_load ? load_address[5:0] : owner_result ? result_machine_address : mach_addr),
    .wdata(owner_load ? load_machine_wdata : mach_wdata),
    .rdata(mach_rdata)
  );

  // result port
  nsol_result_port #(
    .COPY_READ_LATENCY(COPY_READ_LATENCY)
  ) u_result_port (
    .clk(result_clk),
    .rst_n(core_rst_n),
    .start(result_start),
    .done(result_done),
    .copy_rd_en(result_copy_rd_en),
    .copy_rd_slot(result_copy_rd_slot),
    .copy_rd_data(copy_rd_data[47:0]),
    .machine_ce(result_machine_ce),
    .machine_address(result_machine_address),
    .machine_rdata(mach_rdata[47:0]),
    .result_data(result_data),
    .result_valid(result_valid),
    .result_last(result_last),
    .result_ready(result_ready)
  );

  // boundary exchange
  nsol_boundary u_boundary (
    .clk(clk),
    .rst_n(core_rst_n),
    .word_valid(bnd_word_valid),
    .word_slot(bnd_word_slot),
    .word_value(bnd_word_value),
    .word_ready(bnd_word_ready),
    .end_request(end_request),
    .end_flags(end_flags),
    .end_iteration(end_iteration),
    .end_sent(end_sent),
    .inbound_enable(inbound_enable),
    .inbound_expected(inbound_expected),
    .inbound_end(inbound_end),
    .inbound_stop(inbound_stop),
    .exchange_error(exchange_error),
    .in_valid(in_valid),
    .in_slot(in_slot),
    .in_current(in_current),
    .in_ready(in_ready),
    .bnd_out_data(bnd_out_data),
    .bnd_out_valid(bnd_out_valid),
    .bnd_out_ready(bnd_out_ready),
    .bnd_in_data(bnd_in_data),
    .bnd_in_valid(bnd_in_valid),
    .bnd_in_ready(bnd_in_ready)
  );

endmodule
