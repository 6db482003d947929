// Solver lane: streams its factor entries, multiplies each off-diagonal by the solution
// value of its column and accumulates the row, then closes the row with the reciprocal pivot
// and broadcasts the result to every copy. An entry issues only when its column is done in
// the current pass (headers: when the right-hand side or previous voltage is there); a
// waiting entry stays in the decode register and the factor banks rewind to it from
// registered state only. A row's broadcast is latched 8 edges after its last entry issues.
module nsol_lane #(
  parameter LANE  = 0,
  parameter LANES = 2
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        iteration_start,
  output reg         forward_done,
  output reg         backward_done,

  input  wire        load_we,
  input  wire [2:0]  load_bank,
  input  wire [7:0]  load_addr,
  input  wire [63:0] load_data,

  output wire        copy_rd_en,
  output wire [7:0]  copy_rd_slot,
  input  wire [47:0] copy_rd_data,

  output reg         close_we,
  output reg  [7:0]  close_slot,
  output reg  [47:0] close_value,

  output wire [7:0]  sb_query_slot,
  output wire        sb_query_pass,
  output wire [7:0]  sb_own_slot,
  input  wire        sb_query_done,
  input  wire        sb_own_forward_done,

  input  wire        rhs_valid,
  input  wire [47:0] rhs_data,
  output wire        rhs_pop,
  input  wire        prev_valid,
  input  wire [47:0] prev_data,
  output wire        prev_pop,
  output reg         save_we,
  output wire [7:0]  save_slot,
  output wire [47:0] save_data,
  output reg         bclose_we,
  output wire [7:0]  bclose_slot,
  output wire [47:0] bclose_value,
  output wire [47:0] bclose_prev,
  input  wire        hold_issue,

  output reg         overflow
);

  localparam BANKS      = 8 / LANES;
  localparam BANK_BITS  = (BANKS == 8) ? 3 : (BANKS == 4) ? 2 : 1;
  localparam INDEX_BITS = 8 + BANK_BITS;

  // Fetch and decode state
  reg                  running;
  reg                  pass;
  reg [INDEX_BITS-1:0] fetch_index;
  reg [INDEX_BITS-1:0] read_index;
  reg                  read_valid;
  reg [INDEX_BITS-1:0] issue_index;
  reg                  decode_valid;
  reg [63:0]           decode_word;

  // Factor banks
  wire [63:0] bank_rdata [0:BANKS-1];

  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : g_bank
      wire fetch_hit = fetch_index[INDEX_BITS-1:8] == b;
      wire load_hit  = load_we && load_bank == b;

      nsol_sram_256x64 u_bank (
        .clk   (clk),
        .ce    (running ? fetch_hit : load_hit),
        .we    (!running && load_hit),
        .addr  (running ? fetch_index[7:0] : load_addr),
        .wdata (load_data),
        .rdata (bank_rdata[b])
      );
    end
  endgenerate

  wire [63:0] factor_word = bank_rdata[read_index[INDEX_BITS-1:8]];

  // Entry fields
  wire        entry_header      = decode_word[63];
  wire        entry_last        = decode_word[62];
  wire        entry_end         = decode_word[61];
  wire [4:0]  entry_scale       = decode_word[60:56];
  wire [7:0]  entry_slot        = decode_word[55:48];
  wire [47:0] entry_coefficient = decode_word[47:0];

  // Issue check
  wire header_ready = pass ? prev_valid && sb_own_forward_done : rhs_valid;
  wire entry_ready  = entry_header ? header_ready && !hold_issue : sb_query_done;
  wire issue        = decode_valid && entry_ready;
  wire finish       = issue && entry_end && pass;

  wire [INDEX_BITS-1:0] issue_following = issue_index + 1'b1;
  wire [INDEX_BITS-1:0] issue_next      = issue ? issue_following : issue_index;

  // Both compares are formed ahead of the scoreboard answer, which only selects one
  wire read_same      = read_valid && read_index == issue_index;
  wire read_following = read_valid && read_index == issue_following;
  wire decode_load    = issue ? read_following : read_same;

  // The banks never run more than two entries ahead of the decode register. A waiting
  // entry makes the fetch return to it, so it is re-read at least every third cycle and
  // its write lands at most 10 cycles after its last read.
  wire rewind = !issue && fetch_index == issue_index + 2'd2;

  assign copy_rd_en    = decode_valid;
  assign copy_rd_slot  = entry_slot;
  assign sb_query_slot = entry_slot;
  assign sb_query_pass = pass;
  assign sb_own_slot   = entry_slot;
  assign rhs_pop       = issue && entry_header && !pass;
  assign prev_pop      = issue && entry_header && pass;

  always @(posedge clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      pass         <= 1'b0;
      fetch_index  <= {INDEX_BITS{1'b0}};
      issue_index  <= {INDEX_BITS{1'b0}};
      read_valid   <= 1'b0;
      decode_valid <= 1'b0;
    end else if (iteration_start) begin
      running      <= 1'b1;
      pass         <= 1'b0;
      fetch_index  <= {INDEX_BITS{1'b0}};
      issue_index  <= {INDEX_BITS{1'b0}};
      read_valid   <= 1'b0;
      decode_valid <= 1'b0;
    end else if (running) begin
      read_valid  <= !finish;
      issue_index <= issue_next;
      if (rewind)
        fetch_index <= issue_index;
      else
        fetch_index <= fetch_index + 1'b1;
      if (finish)
        running <= 1'b0;
      if (issue && entry_end)
        pass <= 1'b1;
      if (finish)
        decode_valid <= 1'b0;
      else if (decode_load)
        decode_valid <= 1'b1;
      else if (issue)
        decode_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    read_index <= fetch_index;
    if (decode_load)
      decode_word <= factor_word;
  end

  // Twelve-cycle rule: a row's broadcast leaves the write register eight cycles after its last
  // entry issues, and that entry was read at most two cycles before it issued
  reg [7:0] last_issue_history;

  always @(posedge clk) begin
    if (!rst_n || iteration_start)
      last_issue_history <= 8'd0;
    else
      last_issue_history <= {last_issue_history[6:0], issue && entry_last};
  end

  // Every register here powers up random, an arming flag included, so the testbench keeps
  // assertions off until its core reset has reached the lane. The check is safe from then on
  // because that reset clears the history and the pipeline flags at the same edge.
  always @(posedge clk) begin
    if (rst_n && !iteration_start)
      row_close_in_time: assert (close_we == last_issue_history[7]) else $error("row broadcast not at its fixed distance from the last factor read");
  end

  // Stage 2: copy address latched, queue word taken
  reg        dispatch_valid;
  reg        dispatch_header;
  reg        dispatch_last;
  reg        dispatch_end;
  reg        dispatch_pass;
  reg [4:0]  dispatch_scale;
  reg [7:0]  dispatch_slot;
  reg [47:0] dispatch_coefficient;
  reg [47:0] dispatch_queue_word;

  always @(posedge clk) begin
    dispatch_header      <= entry_header;
    dispatch_last        <= entry_last;
    dispatch_end         <= entry_end;
    dispatch_pass        <= pass;
    dispatch_scale       <= entry_scale;
    dispatch_slot        <= entry_slot;
    dispatch_coefficient <= entry_coefficient;
    dispatch_queue_word  <= pass ? prev_data : rhs_data;
  end

  // Stage 3: operand registered by the copy
  reg        operand_valid;
  reg        operand_header;
  reg        operand_last;
  reg        operand_end;
  reg        operand_pass;
  reg [4:0]  operand_scale;
  reg [7:0]  operand_slot;
  reg [47:0] operand_coefficient;
  reg [47:0] operand_queue_word;

  always @(posedge clk) begin
    operand_header      <= dispatch_header;
    operand_last        <= dispatch_last;
    operand_end         <= dispatch_end;
    operand_pass        <= dispatch_pass;
    operand_scale       <= dispatch_scale;
    operand_slot        <= dispatch_slot;
    operand_coefficient <= dispatch_coefficient;
    operand_queue_word  <= dispatch_queue_word;
  end

  // Stages 4 and 5: complex multiply of the off-diagonal value and the column value
  wire signed [48:0] multiply_re;
  wire signed [48:0] multiply_im;

  nsol_complex_multiplier #(
    .A_WIDTH (24),
    .B_WIDTH (24),
    .ADDEND  (0)
  ) u_entry_multiplier (
    .clk        (clk),
    .a_re       (operand_coefficient[47:24]),
    .a_im       (operand_coefficient[23:0]),
    .b_re       (copy_rd_data[47:24]),
    .b_im       (copy_rd_data[23:0]),
    .product_re (multiply_re),
    .product_im (multiply_im)
  );

  // Header: the forward pass starts from the right-hand side and saves the old value read
  // from the copy; the backward pass starts from the forward result and reports the
  // previous voltage from the queue.
  reg        multiply_valid;
  reg        multiply_header;
  reg        multiply_last;
  reg        multiply_end;
  reg        multiply_pass;
  reg [4:0]  multiply_scale;
  reg [7:0]  multiply_slot;
  reg [47:0] multiply_pivot;
  reg [47:0] multiply_start;
  reg [47:0] multiply_previous;

  always @(posedge clk) begin
    multiply_header   <= operand_header;
    multiply_last     <= operand_last;
    multiply_end      <= operand_end;
    multiply_pass     <= operand_pass;
    multiply_scale    <= operand_scale;
    multiply_slot     <= operand_slot;
    multiply_pivot    <= operand_coefficient;
    multiply_start    <= operand_pass ? copy_rd_data : operand_queue_word;
    multiply_previous <= operand_pass ? operand_queue_word : copy_rd_data;
  end

  // Accumulator start value, (start << 22) >>> scale
  wire signed [48:0] start_re = $signed({multiply_start[47:24], 22'd0}) >>> multiply_scale;
  wire signed [48:0] start_im = $signed({multiply_start[23:0], 22'd0}) >>> multiply_scale;

  reg               product_valid;
  reg               product_header;
  reg               product_last;
  reg               product_end;
  reg               product_pass;
  reg [7:0]         product_slot;
  reg [47:0]        product_pivot;
  reg [47:0]        product_previous;
  reg signed [48:0] product_re;
  reg signed [48:0] product_im;

  always @(posedge clk) begin
    product_header   <= multiply_header;
    product_last     <= multiply_last;
    product_end      <= multiply_end;
    product_pass     <= multiply_pass;
    product_slot     <= multiply_slot;
    product_pivot    <= multiply_pivot;
    product_previous <= multiply_previous;
    if (multiply_header) begin
      product_re <= start_re;
      product_im <= start_im;
    end else begin
      product_re <= multiply_re;
      product_im <= multiply_im;
    end
  end

  // Stage 6: accumulate
  reg signed [55:0] accumulator_re;
  reg signed [55:0] accumulator_im;
  reg               row_pass;
  reg [7:0]         row_slot;
  reg [47:0]        row_pivot;
  reg [47:0]        row_previous;
  reg               accumulate_close;
  reg               accumulate_end;

  always @(posedge clk) begin
    accumulate_end <= product_end;
    if (product_valid) begin
      if (product_header) begin
        accumulator_re <= product_re;
        accumulator_im <= product_im;
        row_pass       <= product_pass;
        row_slot       <= product_slot;
        row_pivot      <= product_pivot;
        row_previous   <= product_previous;
      end else begin
        accumulator_re <= accumulator_re - product_re;
        accumulator_im <= accumulator_im - product_im;
      end
    end
  end

  // Stage 7: sat32(accumulator >>> 16)
  wire limit_re_fits = &accumulator_re[55:47] || !(|accumulator_re[55:47]);
  wire limit_im_fits = &accumulator_im[55:47] || !(|accumulator_im[55:47]);

  reg        limit_valid;
  reg        limit_overflow;
  reg        limit_end;
  reg        limit_pass;
  reg [7:0]  limit_slot;
  reg [47:0] limit_pivot;
  reg [47:0] limit_previous;
  reg [31:0] limit_re;
  reg [31:0] limit_im;

  always @(posedge clk) begin
    limit_overflow <= !limit_re_fits || !limit_im_fits;
    limit_end      <= accumulate_end;
    limit_pass     <= row_pass;
    limit_slot     <= row_slot;
    limit_pivot    <= row_pivot;
    limit_previous <= row_previous;
    if (limit_re_fits)
      limit_re <= accumulator_re[47:16];
    else
      limit_re <= {accumulator_re[55], {31{!accumulator_re[55]}}};
    if (limit_im_fits)
      limit_im <= accumulator_im[47:16];
    else
      limit_im <= {accumulator_im[55], {31{!accumulator_im[55]}}};
  end

  // Stages 8 and 9: reciprocal multiply with the rounding constant, then sat24(q >>> 28)
  wire signed [56:0] rounded_re;
  wire signed [56:0] rounded_im;

  nsol_complex_multiplier #(
    .A_WIDTH (32),
    .B_WIDTH (24),
    .ADDEND  (1 << 27)
  ) u_close_multiplier (
    .clk        (clk),
    .a_re       (limit_re),
    .a_im       (limit_im),
    .b_re       (limit_pivot[47:24]),
    .b_im       (limit_pivot[23:0]),
    .product_re (rounded_re),
    .product_im (rounded_im)
  );

  reg        reciprocal_valid;
  reg        reciprocal_overflow;
  reg        reciprocal_end;
  reg        reciprocal_pass;
  reg [7:0]  reciprocal_slot;
  reg [47:0] reciprocal_previous;

  always @(posedge clk) begin
    reciprocal_overflow <= limit_overflow;
    reciprocal_end      <= limit_end;
    reciprocal_pass     <= limit_pass;
    reciprocal_slot     <= limit_slot;
    reciprocal_previous <= limit_previous;
  end

  wire value_re_fits = &rounded_re[56:51] || !(|rounded_re[56:51]);
  wire value_im_fits = &rounded_im[56:51] || !(|rounded_im[56:51]);

  // Write register
  reg        close_end;
  reg        close_pass;
  reg [47:0] close_previous;

  always @(posedge clk) begin
    close_slot     <= reciprocal_slot;
    close_previous <= reciprocal_previous;
    if (value_re_fits)
      close_value[47:24] <= rounded_re[51:28];
    else
      close_value[47:24] <= {rounded_re[56], {23{!rounded_re[56]}}};
    if (value_im_fits)
      close_value[23:0] <= rounded_im[51:28];
    else
      close_value[23:0] <= {rounded_im[56], {23{!rounded_im[56]}}};
  end

  assign save_slot    = close_slot;
  assign save_data    = close_previous;
  assign bclose_slot  = close_slot;
  assign bclose_value = close_value;
  assign bclose_prev  = close_previous;

  // Pipeline control
  always @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid   <= 1'b0;
      operand_valid    <= 1'b0;
      multiply_valid   <= 1'b0;
      product_valid    <= 1'b0;
      accumulate_close <= 1'b0;
      limit_valid      <= 1'b0;
      reciprocal_valid <= 1'b0;
      close_we         <= 1'b0;
      save_we          <= 1'b0;
      bclose_we        <= 1'b0;
      close_end        <= 1'b0;
      close_pass       <= 1'b0;
      overflow         <= 1'b0;
      forward_done     <= 1'b0;
      backward_done    <= 1'b0;
    end else begin
      dispatch_valid   <= issue;
      operand_valid    <= dispatch_valid;
      multiply_valid   <= operand_valid;
      product_valid    <= multiply_valid;
      accumulate_close <= product_valid && product_last;
      limit_valid      <= accumulate_close;
      reciprocal_valid <= limit_valid;
      close_we         <= reciprocal_valid;
      save_we          <= reciprocal_valid && !reciprocal_pass;
      bclose_we        <= reciprocal_valid && reciprocal_pass;
      close_end        <= reciprocal_valid && reciprocal_end;
      close_pass       <= reciprocal_pass;
      overflow         <= reciprocal_valid && (reciprocal_overflow || !value_re_fits || !value_im_fits);
      if (iteration_start) begin
        forward_done  <= 1'b0;
        backward_done <= 1'b0;
      end else if (close_end) begin
        if (close_pass)
          backward_done <= 1'b1;
        else
          forward_done <= 1'b1;
      end
    end
  end

endmodule
