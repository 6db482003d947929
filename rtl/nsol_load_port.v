// Load port. Each accepted 128-bit beat is decoded into one registered memory write: a
// factor bank of a lane, the injection, coefficient or sine memory, an initial voltage for
// every solution copy, or a quarter of a machine state word, which is written when its
// fourth quarter arrives. Ready is high only while the sequencer allows loads.
module nsol_load_port #(
  parameter LANES = 2
) (
  input  wire               clk,
  input  wire               rst_n,

  input  wire [127:0]       load_data,
  input  wire               load_valid,
  input  wire               load_last,
  output reg                load_ready,

  input  wire               enable,
  output wire               busy,
  output reg                done,
  output reg                error,

  output reg  [LANES-1:0]   bank_we,
  output reg  [2:0]         bank_select,
  output reg  [7:0]         write_address,
  output reg  [63:0]        write_data,
  output reg                injection_we,
  output reg                coeff_we,
  output reg                sine_we,
  output reg                machine_we,
  output reg                voltage_we,
  output wire [255:0]       machine_wdata
);

  localparam [2:0] BANK_MASK = (LANES == 1) ? 3'd7 : 3'd3;

  localparam [3:0] TARGET_INJECTION = 4'd8;
  localparam [3:0] TARGET_MACHINE = 4'd9;
  localparam [3:0] TARGET_COEFF = 4'd10;
  localparam [3:0] TARGET_SINE = 4'd11;
  localparam [3:0] TARGET_VOLTAGE = 4'd12;

  // port registers, bits 127:80 and 75:74 carry nothing
  reg [3:0]  target;
  reg [1:0]  quarter;
  reg [71:0] word_port;
  reg        valid_port;
  reg        last_port;

  always @(posedge clk) begin
    target <= load_data[79:76];
    quarter <= load_data[73:72];
    word_port <= load_data[71:0];
    valid_port <= load_valid;
    last_port <= load_last;
  end

  // A beat was taken at the last edge if valid was high while ready was high before it.
  reg ready_previous;

  wire       beat = valid_port && ready_previous;
  wire       machine_beat = beat && target == TARGET_MACHINE;
  wire [2:0] target_lane = (LANES == 1) ? 3'd0 : {2'd0, target[2]};

  integer l;

  always @(posedge clk) begin
    if (!rst_n) begin
      load_ready <= 1'b0;
      ready_previous <= 1'b0;
      bank_we <= {LANES{1'b0}};
      injection_we <= 1'b0;
      coeff_we <= 1'b0;
      sine_we <= 1'b0;
      machine_we <= 1'b0;
      voltage_we <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
    end else begin
      load_ready <= enable;
      ready_previous <= load_ready;
      for (l = 0; l < LANES; l = l + 1) begin
        bank_we[l] <= beat && !target[3] && target_lane == l[2:0];
      end
      injection_we <= beat && target == TARGET_INJECTION;
      coeff_we <= beat && target == TARGET_COEFF;
      sine_we <= beat && target == TARGET_SINE;
      machine_we <= machine_beat && quarter == 2'd3;
      voltage_we <= beat && target == TARGET_VOLTAGE;
      done <= beat && last_port;
      error <= beat && target[3] && target[2] && (target[1] || target[0]);
    end
  end

  // write address and data, qualified by the enables above
  always @(posedge clk) begin
    bank_select <= target[2:0] & BANK_MASK;
    write_address <= word_port[71:64];
    write_data <= word_port[63:0];
  end

  // machine state quarters 0 to 2
  reg [191:0] machine_quarters;

  always @(posedge clk) begin
    if (machine_beat && quarter == 2'd0) machine_quarters[63:0] <= word_port[63:0];
    if (machine_beat && quarter == 2'd1) machine_quarters[127:64] <= word_port[63:0];
    if (machine_beat && quarter == 2'd2) machine_quarters[191:128] <= word_port[63:0];
  end

  assign machine_wdata = {write_data, machine_quarters};

  assign busy = load_ready || ready_previous || (|bank_we) || injection_we || coeff_we ||
                sine_we || machine_we || voltage_we || done || error;

endmodule
