// Result port. After a start it reads the 256 bus voltages through lane 0's solution copy
// and then the 64 machine words, and streams them out in that order. Reads are issued only
// against free room in a small skid FIFO, so every word read stays there while result_ready
// holds the output register; the word header is rebuilt from the output count.
module nsol_result_port #(
  parameter COPY_READ_LATENCY = 2
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        start,
  output reg         done,

  output reg         copy_rd_en,
  output reg  [7:0]  copy_rd_slot,
  input  wire [47:0] copy_rd_data,
  output reg         machine_ce,
  output reg  [5:0]  machine_address,
  input  wire [47:0] machine_rdata,

  output reg  [63:0] result_data,
  output reg         result_valid,
  output reg         result_last,
  input  wire        result_ready
);

  localparam DEPTH = 4;
  localparam [8:0] WORDS = 9'd320;

  // skid FIFO, pointers one bit wider than the index
  reg [47:0] fifo [0:DEPTH-1];
  reg [2:0]  fifo_write;
  reg [2:0]  fifo_read;

  wire [2:0] fifo_count = fifo_write - fifo_read;
  wire       fifo_empty = fifo_count == 3'd0;

  // read issue
  reg [8:0]                   issue_index;
  reg                         streaming;
  reg [2:0]                   in_flight;
  reg [COPY_READ_LATENCY-1:0] copy_track;
  reg                         machine_track;

  wire copy_pending = copy_rd_en || (|copy_track);
  wire credit = fifo_count + in_flight < DEPTH;
  wire issue_copy = streaming && !issue_index[8] && credit;
  wire issue_machine = streaming && issue_index[8] && credit && !copy_pending;
  wire issue = issue_copy || issue_machine;
  wire copy_return = copy_track[COPY_READ_LATENCY-1];
  wire read_return = copy_return || machine_track;

  // output register
  reg [8:0] output_index;

  integer k;

  wire output_free = !result_valid || result_ready;
  wire output_load = output_free && !fifo_empty;
  wire [47:0] fifo_head = fifo[fifo_read[1:0]];

  always @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      issue_index <= 9'd0;
      in_flight <= 3'd0;
      copy_rd_en <= 1'b0;
      copy_track <= {COPY_READ_LATENCY{1'b0}};
      machine_ce <= 1'b0;
      machine_track <= 1'b0;
      fifo_write <= 3'd0;
      fifo_read <= 3'd0;
      output_index <= 9'd0;
      result_valid <= 1'b0;
      result_last <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        streaming <= 1'b1;
        issue_index <= 9'd0;
        output_index <= 9'd0;
      end else if (issue) begin
        streaming <= issue_index != WORDS - 9'd1;
        issue_index <= issue_index + 9'd1;
      end

      copy_rd_en <= issue_copy;
      machine_ce <= issue_machine;
      copy_track[0] <= copy_rd_en;
      for (k = 1; k < COPY_READ_LATENCY; k = k + 1) begin
        copy_track[k] <= copy_track[k-1];
      end
      machine_track <= machine_ce;
      in_flight <= in_flight + {2'd0, issue} - {2'd0, read_return};

      if (read_return) fifo_write <= fifo_write + 3'd1;

      if (output_free) begin
        result_valid <= !fifo_empty;
      end
      if (output_load) begin
        fifo_read <= fifo_read + 3'd1;
        result_last <= output_index == WORDS - 9'd1;
        output_index <= output_index + 9'd1;
      end

      done <= result_valid && result_ready && result_last;
    end
  end

  always @(posedge clk) begin
    if (issue_copy) copy_rd_slot <= issue_index[7:0];
    if (issue_machine) machine_address <= issue_index[5:0];
  end

  // returned words, machine words as {delta, omega}
  always @(posedge clk) begin
    if (copy_return) fifo[fifo_write[1:0]] <= copy_rd_data;
    if (machine_track) fifo[fifo_write[1:0]] <= {machine_rdata[23:0], machine_rdata[47:24]};
  end

  always @(posedge clk) begin
    if (output_load && output_index[8]) begin
      result_data <= {2'b01, output_index[5:0], 8'd0, fifo_head};
    end else if (output_load) begin
      result_data <= {2'b00, 6'd0, output_index[7:0], fifo_head};
    end
  end

endmodule
