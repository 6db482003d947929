// Small synchronous FIFO with an occupancy count
module nsol_sync_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 4,
  localparam POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,
  input                    push,
  input  [WIDTH-1:0]       push_data,
  input                    pop,
  output [WIDTH-1:0]       head,
  output                   empty,
  output                   full,
  output [COUNT_WIDTH-1:0] count,
  output                   overflow
);

  localparam [COUNT_WIDTH-1:0] FULL_COUNT = DEPTH;
  localparam [POINTER_WIDTH-1:0] LAST_ENTRY = DEPTH - 1;

  wire [WIDTH-1:0] entry [0:DEPTH-1];
  reg  [POINTER_WIDTH-1:0] read_pointer;
  reg  [POINTER_WIDTH-1:0] write_pointer;
  reg  [COUNT_WIDTH-1:0] occupancy;

  wire take = pop & ~empty;
  wire put = push & (~full | take);

  genvar k;

  // One clock gate per entry, so the storage needs no hold multiplexers
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
      wire entry_clock;
      reg  [WIDTH-1:0] value;

      nsol_clock_gate u_gate (
        .clk(clk),
        .enable((put && write_pointer == k) || !rst_n),
        .test_enable(scan_en),
        .gated_clk(entry_clock)
      );

      always @(posedge entry_clock) begin
        value <= push_data;
      end

      assign entry[k] = value;
    end
  endgenerate

  assign head = entry[read_pointer];
  assign empty = (occupancy == {COUNT_WIDTH{1'b0}});
  assign full = (occupancy == FULL_COUNT);
  assign count = occupancy;
  assign overflow = push & full & ~take;

  // Pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= {POINTER_WIDTH{1'b0}};
      write_pointer <= {POINTER_WIDTH{1'b0}};
      occupancy <= {COUNT_WIDTH{1'b0}};
    end else begin
      if (take)
        read_pointer <= (read_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
      if (put)
        write_pointer <= (write_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
      if (put & ~take)
        occupancy <= occupancy + 1'b1;
      else if (take & ~put)
        occupancy <= occupancy - 1'b1;
    end
  end

endmodule
