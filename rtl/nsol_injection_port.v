// Single port of the injection memory
//
// Every lane pushes its closes into its own queue, saves leave it as writes and backward
// closes go to the next-injection pipeline. A prefetch FIFO per lane is filled with
// right-hand sides in ascending slot order, then with previous voltages in descending order
// once every lane's forward pass is done and the lane's own saves are written. We grant one
// access per cycle: add write, next-injection write, saves, prefetch reads, add read.
module nsol_injection_port #(
  parameter LANES = 2,
  parameter CLOSE_DEPTH = 20,
  parameter HOLD_RESERVE = 14,
  parameter PREFETCH_DEPTH = 4
) (
  input                   clk,
  input                   rst_n,
  input                   scan_en,

  input                   iteration_start,
  input  [LANES-1:0]      lane_forward_done,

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
  output reg [LANES-1:0]  hold_issue,

  output                  close_valid,
  output [7:0]            close_slot,
  output [47:0]           close_value,
  input                   close_ready,

  input                   write_valid,
  input  [7:0]            write_slot,
  input  [47:0]           write_value,

  input                   add_valid,
  input  [7:0]            add_slot,
  input  [49:0]           add_delta,
  output                  add_ready,
  input                   add_enable,
  output                  add_idle,

  output                  closes_empty,
  output                  idle,
  output                  queue_error,
  output                  overflow,

  output reg              inj_ce,
  output reg              inj_we,
  output reg [7:0]        inj_addr,
  output reg [63:0]       inj_wdata,
  input  [63:0]           inj_rdata
);

  localparam SLOTS = 256 / LANES;
  localparam CLOSE_WIDTH = 57;
  localparam CLOSE_COUNT_WIDTH = $clog2(CLOSE_DEPTH + 1);
  localparam PREFETCH_COUNT_WIDTH = $clog2(PREFETCH_DEPTH + 1);
  localparam LANE_WIDTH = (LANES > 1) ? $clog2(LANES) : 1;
  localparam [CLOSE_COUNT_WIDTH:0] HOLD_LEVEL = CLOSE_DEPTH - HOLD_RESERVE;

  integer pick_index;
  integer request_index;
  integer pop_index;
  genvar l;

  // Close queues
  wire [CLOSE_WIDTH-1:0] close_head [0:LANES-1];
  wire [LANES-1:0] close_empty;
  wire [LANES-1:0] close_overflow;
  wire [CLOSE_COUNT_WIDTH-1:0] close_count [0:LANES-1];
  wire [LANES-1:0] close_push = save_we | bclose_we;
  wire [LANES-1:0] head_is_save;
  wire [LANES-1:0] head_is_backward;
  reg  [LANES-1:0] close_pop;

  // Prefetch FIFOs
  wire [47:0] fetch_head [0:LANES-1];
  wire [LANES-1:0] fetch_empty;
  wire [PREFETCH_COUNT_WIDTH-1:0] fetch_count [0:LANES-1];
  reg  [LANES-1:0] fetch_push;
  reg  [LANES-1:0] fetch_active;
  reg  [LANES-1:0] fetch_waiting;
  reg  [LANES-1:0] fetch_backward;
  reg  [7:0] fetch_slot [0:LANES-1];
  reg  [LANES-1:0] forward_seen;
  reg  [LANES-1:0] read_request;

  // Read tags, one per port cycle until the data is back
  reg  tag1_valid;
  reg  [LANE_WIDTH-1:0] tag1_lane;
  reg  tag2_valid;
  reg  [LANE_WIDTH-1:0] tag2_lane;

  // Add pipeline
  reg  request_valid;
  reg  [7:0] request_slot;
  reg  [49:0] request_delta;
  reg  stage1_valid;
  reg  [7:0] stage1_slot;
  reg  [49:0] stage1_delta;
  reg  stage2_valid;
  reg  [7:0] stage2_slot;
  reg  [49:0] stage2_delta;
  reg  stage3_valid;
  reg  [7:0] stage3_slot;
  reg  [49:0] stage3_delta;
  reg  [47:0] stage3_data;
  reg  pending_valid;
  reg  [7:0] pending_slot;
  reg  [47:0] pending_value;

  // Arbitration
  reg  [LANE_WIDTH-1:0] save_last;
  reg  [LANE_WIDTH-1:0] read_last;
  reg  [LANE_WIDTH-1:0] save_lane;
  reg  [LANE_WIDTH-1:0] read_lane;
  reg  [LANE_WIDTH-1:0] pick_lane;
  reg  [LANE_WIDTH-1:0] close_last;
  reg  save_found;
  reg  read_found;
  reg  pick_found;
  reg  grant_add_write;
  reg  grant_write;
  reg  grant_save;
  reg  grant_read;
  reg  grant_add_read;
  reg  [7:0] grant_slot;
  reg  [47:0] grant_value;
  wire add_hazard;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      localparam [8:0] FIRST_WIDE = l * SLOTS;
      localparam [8:0] LAST_WIDE = l * SLOTS + SLOTS - 1;
      localparam [7:0] FIRST = FIRST_WIDE[7:0];
      localparam [7:0] LAST = LAST_WIDE[7:0];

      wire [CLOSE_WIDTH-1:0] entry = bclose_we[l] ? {1'b1, bclose_slot[8*l +: 8], bclose_value[48*l +: 48]} : {1'b0, save_slot[8*l +: 8], save_data[48*l +: 48]};
      wire [1:0] in_flight = (tag1_valid && tag1_lane == l) + (tag2_valid && tag2_lane == l);
      wire fetch_pop = fetch_backward[l] ? prev_pop[l] : rhs_pop[l];

      nsol_sync_fifo #(
        .WIDTH(CLOSE_WIDTH),
        .DEPTH(CLOSE_DEPTH)
      ) u_close_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(close_push[l]),
        .push_data(entry),
        .pop(close_pop[l]),
        .head(close_head[l]),
        .empty(close_empty[l]),
        .full(),
        .count(close_count[l]),
        .overflow(close_overflow[l])
      );

      nsol_sync_fifo #(
        .WIDTH(48),
        .DEPTH(PREFETCH_DEPTH)
      ) u_prefetch (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(fetch_push[l]),
        .push_data(inj_rdata[47:0]),
        .pop(fetch_pop),
        .head(fetch_head[l]),
        .empty(fetch_empty[l]),
        .full(),
        .count(fetch_count[l]),
        .overflow()
      );

      assign head_is_save[l] = ~close_empty[l] & ~close_head[l][CLOSE_WIDTH-1];
      assign head_is_backward[l] = ~close_empty[l] & close_head[l][CLOSE_WIDTH-1];
      assign rhs_valid[l] = ~fetch_empty[l] & ~fetch_backward[l];
      assign prev_valid[l] = ~fetch_empty[l] & fetch_backward[l];
      assign rhs_data[48*l +: 48] = fetch_head[l];
      assign prev_data[48*l +: 48] = fetch_head[l];

      always @* begin
        read_request[l] = fetch_active[l] && (fetch_count[l] + in_flight < PREFETCH_DEPTH);
      end

      // Headers stall while the queue could not take every row in flight
      always @(posedge clk) begin
        if (!rst_n)
          hold_issue[l] <= 1'b0;
        else
          hold_issue[l] <= (close_count[l] + close_push[l] > HOLD_LEVEL);
      end

      // Prefetch order
      always @(posedge clk) begin
        if (!rst_n) begin
          fetch_active[l] <= 1'b0;
          fetch_waiting[l] <= 1'b0;
          fetch_backward[l] <= 1'b0;
          fetch_slot[l] <= FIRST;
          forward_seen[l] <= 1'b0;
        end else begin
          // A backward close could replace a forward result that another lane has still to
          // read, because a copy keeps one value per slot, so the backward prefetch waits for
          // the forward pass of every lane. One lane skips the reduction to keep its netlist.
          if (LANES > 1)
            forward_seen[l] <= &lane_forward_done;
          else
            forward_seen[l] <= lane_forward_done[l];
          if (iteration_start) begin
            fetch_active[l] <= 1'b1;
            fetch_waiting[l] <= 1'b0;
            fetch_backward[l] <= 1'b0;
            fetch_slot[l] <= FIRST;
          end else if (grant_read && read_lane == l) begin
            if (fetch_backward[l]) begin
              fetch_slot[l] <= fetch_slot[l] - 1'b1;
              if (fetch_slot[l] == FIRST)
                fetch_active[l] <= 1'b0;
            end else begin
              fetch_slot[l] <= fetch_slot[l] + 1'b1;
              if (fetch_slot[l] == LAST) begin
                fetch_active[l] <= 1'b0;
                fetch_waiting[l] <= 1'b1;
              end
            end
          end else if (fetch_waiting[l] && forward_seen[l] && close_empty[l] && fetch_empty[l] && in_flight == 2'd0) begin
            fetch_waiting[l] <= 1'b0;
            fetch_active[l] <= 1'b1;
            fetch_backward[l] <= 1'b1;
            fetch_slot[l] <= LAST;
          end
        end
      end
    end
  endgenerate

  // Backward closes to the next-injection pipeline, round robin
  always @* begin
    pick_found = 1'b0;
    pick_lane = {LANE_WIDTH{1'b0}};
    for (pick_index = 0; pick_index < LANES; pick_index = pick_index + 1) begin
      if (!pick_found && head_is_backward[pick_index] && pick_index > close_last) begin
        pick_found = 1'b1;
        pick_lane = pick_index[LANE_WIDTH-1:0];
      end
    end
    for (pick_index = 0; pick_index < LANES; pick_index = pick_index + 1) begin
      if (!pick_found && head_is_backward[pick_index]) begin
        pick_found = 1'b1;
        pick_lane = pick_index[LANE_WIDTH-1:0];
      end
    end
  end

  assign close_valid = pick_found;
  assign close_slot = close_head[pick_lane][55:48];
  assign close_value = close_head[pick_lane][47:0];

  // Port requests
  always @* begin
    save_found = 1'b0;
    save_lane = {LANE_WIDTH{1'b0}};
    read_found = 1'b0;
    read_lane = {LANE_WIDTH{1'b0}};
    for (request_index = 0; request_index < LANES; request_index = request_index + 1) begin
      if (!save_found && head_is_save[request_index] && request_index > save_last) begin
        save_found = 1'b1;
        save_lane = request_index[LANE_WIDTH-1:0];
      end
      if (!read_found && read_request[request_index] && request_index > read_last) begin
        read_found = 1'b1;
        read_lane = request_index[LANE_WIDTH-1:0];
      end
    end
    for (request_index = 0; request_index < LANES; request_index = request_index + 1) begin
      if (!save_found && head_is_save[request_index]) begin
        save_found = 1'b1;
        save_lane = request_index[LANE_WIDTH-1:0];
      end
      if (!read_found && read_request[request_index]) begin
        read_found = 1'b1;
        read_lane = request_index[LANE_WIDTH-1:0];
      end
    end
  end

  assign add_hazard = (stage1_valid && stage1_slot == request_slot) || (stage2_valid && stage2_slot == request_slot) || (stage3_valid && stage3_slot == request_slot) || (pending_valid && pending_slot == request_slot);

  always @* begin
    grant_add_write = pending_valid;
    grant_write = write_valid && !grant_add_write;
    grant_save = save_found && !pending_valid && !write_valid;
    grant_read = read_found && !pending_valid && !write_valid && !save_found;
    grant_add_read = request_valid && add_enable && !add_hazard && !pending_valid && !write_valid && !save_found && !read_found;

    grant_slot = request_slot;
    grant_value = pending_value;
    if (grant_add_write) begin
      grant_slot = pending_slot;
    end else if (grant_write) begin
      grant_slot = write_slot;
      grant_value = write_value;
    end else if (grant_save) begin
      grant_slot = close_head[save_lane][55:48];
      grant_value = close_head[save_lane][47:0];
    end else if (grant_read) begin
      grant_slot = fetch_slot[read_lane];
    end

    for (pop_index = 0; pop_index < LANES; pop_index = pop_index + 1) begin
      close_pop[pop_index] = (grant_save && save_lane == pop_index[LANE_WIDTH-1:0]) || (close_valid && close_ready && pick_lane == pop_index[LANE_WIDTH-1:0]);
      fetch_push[pop_index] = tag2_valid && tag2_lane == pop_index[LANE_WIDTH-1:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      inj_ce <= 1'b0;
      inj_we <= 1'b0;
      save_last <= {LANE_WIDTH{1'b0}};
      read_last <= {LANE_WIDTH{1'b0}};
      close_last <= {LANE_WIDTH{1'b0}};
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      inj_ce <= grant_add_write | grant_write | grant_save | grant_read | grant_add_read;
      inj_we <= grant_add_write | grant_write | grant_save;
      if (grant_save)
        save_last <= save_lane;
      if (grant_read)
        read_last <= read_lane;
      if (close_valid && close_ready)
        close_last <= pick_lane;
      tag1_valid <= grant_read;
      tag2_valid <= tag1_valid;
    end
  end

  always @(posedge clk) begin
    inj_addr <= grant_slot;
    inj_wdata <= {16'h0000, grant_value};
    tag1_lane <= read_lane;
    tag2_lane <= tag1_lane;
  end

  // Read, add with saturation, write back
  wire [25:0] sum_re = {{2{stage3_data[47]}}, stage3_data[47:24]} + {stage3_delta[49], stage3_delta[49:25]};
  wire [25:0] sum_im = {{2{stage3_data[23]}}, stage3_data[23:0]} + {stage3_delta[24], stage3_delta[24:0]};
  wire clamp_re = (sum_re[25:23] != 3'b000) && (sum_re[25:23] != 3'b111);
  wire clamp_im = (sum_im[25:23] != 3'b000) && (sum_im[25:23] != 3'b111);
  wire [23:0] value_re = clamp_re ? {sum_re[25], {23{~sum_re[25]}}} : sum_re[23:0];
  wire [23:0] value_im = clamp_im ? {sum_im[25], {23{~sum_im[25]}}} : sum_im[23:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (add_valid && add_ready)
        request_valid <= 1'b1;
      else if (grant_add_read)
        request_valid <= 1'b0;
      stage1_valid <= grant_add_read;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      pending_valid <= stage3_valid;
    end
  end

  always @(posedge clk) begin
    if (add_valid && add_ready) begin
      request_slot <= add_slot;
      request_delta <= add_delta;
    end
    stage1_slot <= request_slot;
    stage1_delta <= request_delta;
    stage2_slot <= stage1_slot;
    stage2_delta <= stage1_delta;
    stage3_slot <= stage2_slot;
    stage3_delta <= stage2_delta;
    stage3_data <= inj_rdata[47:0];
    pending_slot <= stage3_slot;
    pending_value <= {value_re, value_im};
  end

  assign add_ready = !request_valid;
  assign add_idle = !request_valid && !stage1_valid && !stage2_valid && !stage3_valid && !pending_valid;
  assign closes_empty = &close_empty;
  assign idle = add_idle && closes_empty && (&fetch_empty) && !(|fetch_active) && !(|fetch_waiting) && !tag1_valid && !tag2_valid && !inj_ce;
  assign queue_error = |close_overflow;
  assign overflow = stage3_valid && (clamp_re || clamp_im);

endmodule
