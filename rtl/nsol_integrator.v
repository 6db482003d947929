// Swing integration of the 64 generators
//
// A step counter runs a fixed schedule per generator through one 30x26 multiplier
// (operand register, carry-save tree, carry-propagate add) and a few dedicated adders
// behind it. A product issued at step s is in the product register at step s+3 and its
// result register is usable at step s+4. The machine word and the sine table words are
// registered before any arithmetic, because the memory outputs arrive late in the cycle.
// The current change of the generator goes to the injection port as an add request.
module nsol_integrator #(
  parameter SOL_READ_LATENCY = 2
) (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             start,
  input  [23:0]     angle_gain,
  output            active,
  output reg        done,

  output            mach_read,
  output            mach_write,
  output [5:0]      mach_index,
  output [255:0]    mach_wdata,
  input  [255:0]    mach_rdata,

  output reg        sine_ce,
  output reg [7:0]  sine_addr,
  input  [63:0]     sine_rdata,

  output reg        sol_rd_en,
  output reg [7:0]  sol_rd_slot,
  input  [47:0]     sol_rd_data,

  output            add_valid,
  output [7:0]      add_slot,
  output [49:0]     add_delta,
  input             add_ready,
  input             add_idle,

  output reg        overflow
);

  // Schedule
  localparam VOLTAGE_READY = 4 + SOL_READ_LATENCY;
  localparam Y = (VOLTAGE_READY > 12) ? VOLTAGE_READY : 12;
  localparam FINISH = Y + 41;
  localparam STEP_WIDTH = $clog2(FINISH + 1);
  localparam [STEP_WIDTH-1:0] VOLTAGE_CAPTURE = 3 + SOL_READ_LATENCY;

  // Operand selects
  localparam A_SINE_DIFF = 4'd0;
  localparam A_COSINE_DIFF = 4'd1;
  localparam A_DAMPING = 4'd2;
  localparam A_EMF = 4'd3;
  localparam A_NORTON_RE = 4'd4;
  localparam A_NORTON_IM = 4'd5;
  localparam A_CURRENT_RE = 4'd6;
  localparam A_CURRENT_IM = 4'd7;
  localparam A_ACCELERATION = 4'd8;
  localparam A_SPEED_NEW = 4'd9;

  localparam B_FRACTION = 4'd0;
  localparam B_SINE = 4'd1;
  localparam B_COSINE = 4'd2;
  localparam B_VOLTAGE_RE = 4'd3;
  localparam B_VOLTAGE_IM = 4'd4;
  localparam B_SPEED = 4'd5;
  localparam B_EMF_RE = 4'd6;
  localparam B_EMF_IM = 4'd7;
  localparam B_INERTIA = 4'd8;
  localparam B_GAIN = 4'd9;

  // Operations on the product
  localparam P_NONE = 4'd0;
  localparam P_SINE = 4'd1;
  localparam P_COSINE = 4'd2;
  localparam P_DAMPING = 4'd3;
  localparam P_EMF_IM = 4'd4;
  localparam P_EMF_RE = 4'd5;
  localparam P_NORTON_RE = 4'd6;
  localparam P_CURRENT_RE = 4'd7;
  localparam P_NORTON_IM = 4'd8;
  localparam P_CURRENT_IM = 4'd9;
  localparam P_LOAD = 4'd10;
  localparam P_ADD = 4'd11;
  localparam P_SUBTRACT = 4'd12;
  localparam P_SPEED = 4'd13;
  localparam P_ANGLE = 4'd14;

  // Machine word fields
  reg  [247:0] machine;
  reg  [47:0]  sine_next;

  wire [23:0] angle = machine[23:0];
  wire [23:0] speed = machine[47:24];
  wire [23:0] emf = machine[71:48];
  wire [23:0] inertia = machine[95:72];
  wire [23:0] damping = machine[119:96];
  wire [23:0] power = machine[143:120];
  wire [23:0] norton_admittance_re = machine[167:144];
  wire [23:0] norton_admittance_im = machine[191:168];
  wire [23:0] norton_re = machine[215:192];
  wire [23:0] norton_im = machine[239:216];
  wire [7:0]  bus = machine[247:240];

  reg              running;
  reg              finishing;
  reg  [STEP_WIDTH-1:0] step;
  reg  [5:0]       generator;

  reg  [29:0]      operand_a;
  reg  [25:0]      operand_b;
  reg  [55:0]      product_sum;
  reg  [55:0]      product_carry;
  reg  [55:0]      product;

  reg  [23:0]      sine;
  reg  [23:0]      cosine;
  reg  [47:0]      voltage;
  reg  [27:0]      damping_term;
  reg  [25:0]      emf_re;
  reg  [25:0]      emf_im;
  reg  [55:0]      accumulator;
  reg  [28:0]      current_re;
  reg  [28:0]      current_im;
  reg  [23:0]      electrical_power;
  reg  [27:0]      acceleration;
  reg  [23:0]      speed_new;
  reg  [23:0]      angle_new;
  reg  [23:0]      norton_new_re;
  reg  [23:0]      norton_new_im;

  // Schedule decode
  reg              issue;
  reg  [3:0]       select_a;
  reg  [3:0]       select_b;
  reg  [3:0]       operation_next;
  reg  [3:0]       operation;
  reg              read_machine;
  reg              read_sine;
  reg              read_sine_next;
  reg              read_voltage;
  reg              capture_sine;
  reg              capture_sine_next;
  reg              capture_machine;
  reg              resolve_power;
  reg              resolve_acceleration;
  reg              resolve_norton_im;
  reg              resolve_norton_re;
  reg              finish_step;

  // The three schedules are decoded separately because one step can issue a product,
  // use an earlier product and drive a memory or adder at the same time.
  always @* begin
    issue = 1'b0;
    select_a = A_SINE_DIFF;
    select_b = B_FRACTION;
    if (running) begin
      case (step)
        6: begin
          issue = 1'b1;
          select_a = A_SINE_DIFF;
          select_b = B_FRACTION;
        end
        7: begin
          issue = 1'b1;
          select_a = A_COSINE_DIFF;
          select_b = B_FRACTION;
        end
        8: begin
          issue = 1'b1;
          select_a = A_DAMPING;
          select_b = B_SPEED;
        end
        10: begin
          issue = 1'b1;
          select_a = A_EMF;
          select_b = B_SINE;
        end
        11: begin
          issue = 1'b1;
          select_a = A_EMF;
          select_b = B_COSINE;
        end
        Y: begin
          issue = 1'b1;
          select_a = A_NORTON_RE;
          select_b = B_VOLTAGE_RE;
        end
        Y + 1: begin
          issue = 1'b1;
          select_a = A_NORTON_IM;
          select_b = B_VOLTAGE_IM;
        end
        Y + 2: begin
          issue = 1'b1;
          select_a = A_NORTON_RE;
          select_b = B_VOLTAGE_IM;
        end
        Y + 3: begin
          issue = 1'b1;
          select_a = A_NORTON_IM;
          select_b = B_VOLTAGE_RE;
        end
        Y + 5: begin
          issue = 1'b1;
          select_a = A_CURRENT_RE;
          select_b = B_EMF_RE;
        end
        Y + 7: begin
          issue = 1'b1;
          select_a = A_CURRENT_IM;
          select_b = B_EMF_IM;
        end
        Y + 13: begin
          issue = 1'b1;
          select_a = A_ACCELERATION;
          select_b = B_INERTIA;
        end
        Y + 17: begin
          issue = 1'b1;
          select_a = A_SPEED_NEW;
          select_b = B_GAIN;
        end
        Y + 25: begin
          issue = 1'b1;
          select_a = A_SINE_DIFF;
          select_b = B_FRACTION;
        end
        Y + 26: begin
          issue = 1'b1;
          select_a = A_COSINE_DIFF;
          select_b = B_FRACTION;
        end
        Y + 29: begin
          issue = 1'b1;
          select_a = A_EMF;
          select_b = B_SINE;
        end
        Y + 30: begin
          issue = 1'b1;
          select_a = A_EMF;
          select_b = B_COSINE;
        end
        Y + 33: begin
          issue = 1'b1;
          select_a = A_NORTON_RE;
          select_b = B_EMF_IM;
        end
        Y + 34: begin
          issue = 1'b1;
          select_a = A_NORTON_IM;
          select_b = B_EMF_RE;
        end
        Y + 35: begin
          issue = 1'b1;
          select_a = A_NORTON_RE;
          select_b = B_EMF_RE;
        end
        Y + 36: begin
          issue = 1'b1;
          select_a = A_NORTON_IM;
          select_b = B_EMF_IM;
        end
        default: begin
        end
      endcase
    end
  end

  // Decoded one step ahead and registered, so the accumulator adder starts from a flop
  always @* begin
    operation_next = P_NONE;
    if (running) begin
      case (step + 1'b1)
        9: operation_next = P_SINE;
        10: operation_next = P_COSINE;
        11: operation_next = P_DAMPING;
        13: operation_next = P_EMF_IM;
        14: operation_next = P_EMF_RE;
        Y + 3: operation_next = P_NORTON_RE;
        Y + 4: operation_next = P_CURRENT_RE;
        Y + 5: operation_next = P_NORTON_IM;
        Y + 6: operation_next = P_CURRENT_IM;
        Y + 8: operation_next = P_LOAD;
        Y + 10: operation_next = P_ADD;
        Y + 16: operation_next = P_SPEED;
        Y + 20: operation_next = P_ANGLE;
        Y + 28: operation_next = P_SINE;
        Y + 29: operation_next = P_COSINE;
        Y + 32: operation_next = P_EMF_IM;
        Y + 33: operation_next = P_EMF_RE;
        Y + 36: operation_next = P_LOAD;
        Y + 37: operation_next = P_ADD;
        Y + 38: operation_next = P_LOAD;
        Y + 39: operation_next = P_SUBTRACT;
        default: operation_next = P_NONE;
      endcase
    end
  end

  always @* begin
    read_machine = 1'b0;
    read_sine = 1'b0;
    read_sine_next = 1'b0;
    read_voltage = 1'b0;
    capture_sine = 1'b0;
    capture_sine_next = 1'b0;
    capture_machine = 1'b0;
    resolve_power = 1'b0;
    resolve_acceleration = 1'b0;
    resolve_norton_im = 1'b0;
    resolve_norton_re = 1'b0;
    finish_step = 1'b0;
    if (running) begin
      case (step)
        0: begin
          read_machine = 1'b1;
        end
        2: begin
          read_sine = 1'b1;
          read_voltage = 1'b1;
          capture_machine = 1'b1;
        end
        3: begin
          read_sine_next = 1'b1;
        end
        4: begin
          capture_sine = 1'b1;
        end
        5: begin
          capture_sine_next = 1'b1;
        end
        Y + 11: begin
          resolve_power = 1'b1;
        end
        Y + 12: begin
          resolve_acceleration = 1'b1;
        end
        Y + 21: begin
          read_sine = 1'b1;
        end
        Y + 22: begin
          read_sine_next = 1'b1;
        end
        Y + 23: begin
          capture_sine = 1'b1;
        end
        Y + 24: begin
          capture_sine_next = 1'b1;
        end
        Y + 38: begin
          resolve_norton_im = 1'b1;
        end
        Y + 40: begin
          resolve_norton_re = 1'b1;
        end
        FINISH: begin
          finish_step = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  wire advance = !finish_step || add_ready;
  wire second_angle = (step > Y);

  // Sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      finishing <= 1'b0;
      step <= {STEP_WIDTH{1'b0}};
      generator <= 6'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !running && !finishing) begin
        running <= 1'b1;
        step <= {STEP_WIDTH{1'b0}};
        generator <= 6'd0;
      end else if (running && advance) begin
        if (finish_step) begin
          step <= {STEP_WIDTH{1'b0}};
          generator <= generator + 1'b1;
          if (generator == 6'd63) begin
            running <= 1'b0;
            finishing <= 1'b1;
          end
        end else begin
          step <= step + 1'b1;
        end
      end else if (finishing && add_idle) begin
        finishing <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Memory reads
  always @(posedge clk) begin
    if (!rst_n) begin
      sine_ce <= 1'b0;
      sol_rd_en <= 1'b0;
      operation <= P_NONE;
    end else begin
      sine_ce <= read_sine | read_sine_next;
      sol_rd_en <= read_voltage;
      operation <= operation_next;
    end
  end

  always @(posedge clk) begin
    if (read_sine)
      sine_addr <= second_angle ? angle_new[23:16] : mach_rdata[23:16];
    else if (read_sine_next)
      sine_addr <= sine_addr + 1'b1;
    if (read_voltage)
      sol_rd_slot <= mach_rdata[247:240];
  end

  // Multiplier operands
  wire [24:0] sine_step = {sine_next[47], sine_next[47:24]} - {sine[23], sine};
  wire [24:0] cosine_step = {sine_next[23], sine_next[23:0]} - {cosine[23], cosine};
  wire [15:0] fraction = second_angle ? angle_new[15:0] : angle[15:0];
  reg  [29:0] next_a;
  reg  [25:0] next_b;

  always @* begin
    case (select_a)
      A_SINE_DIFF:    next_a = {{5{sine_step[24]}}, sine_step};
      A_COSINE_DIFF:  next_a = {{5{cosine_step[24]}}, cosine_step};
      A_DAMPING:      next_a = {{6{damping[23]}}, damping};
      A_EMF:          next_a = {{6{emf[23]}}, emf};
      A_NORTON_RE:    next_a = {{6{norton_admittance_re[23]}}, norton_admittance_re};
      A_NORTON_IM:    next_a = {{6{norton_admittance_im[23]}}, norton_admittance_im};
      A_CURRENT_RE:   next_a = {current_re[28], current_re};
      A_CURRENT_IM:   next_a = {current_im[28], current_im};
      A_ACCELERATION: next_a = {{2{acceleration[27]}}, acceleration};
      default:        next_a = {{6{speed_new[23]}}, speed_new};
    endcase
    case (select_b)
      B_FRACTION:     next_b = {10'h000, fraction};
      B_SINE:         next_b = {{2{sine[23]}}, sine};
      B_COSINE:       next_b = {{2{cosine[23]}}, cosine};
      B_VOLTAGE_RE:   next_b = {{2{voltage[47]}}, voltage[47:24]};
      B_VOLTAGE_IM:   next_b = {{2{voltage[23]}}, voltage[23:0]};
      B_SPEED:        next_b = {{2{speed[23]}}, speed};
      B_EMF_RE:       next_b = emf_re;
      B_EMF_IM:       next_b = emf_im;
      B_INERTIA:      next_b = {{2{inertia[23]}}, inertia};
      default:        next_b = {2'b00, angle_gain};
    endcase
  end

  wire [55:0] tree_sum;
  wire [55:0] tree_carry;

  nsol_product_tree #(
    .A_WIDTH(30),
    .B_WIDTH(26),
    .TERMS(1),
    .OUT_WIDTH(56)
  ) u_product (
    .a(operand_a),
    .b(operand_b),
    .negate(1'b0),
    .addend(56'h0),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  always @(posedge clk) begin
    product_sum <= tree_sum;
    product_carry <= tree_carry;
    product <= product_sum + product_carry;
  end

  // Accumulator: base +- product, with the base select and sign registered with the operation
  localparam BASE_ACCUMULATOR = 2'd0;
  localparam BASE_NORTON_RE = 2'd1;
  localparam BASE_NORTON_IM = 2'd2;
  localparam BASE_ZERO = 2'd3;

  reg  [1:0]  base_select_next;
  reg         subtract_next;
  reg  [1:0]  base_select;
  reg         subtract;
  reg  [55:0] base;

  always @* begin
    base_select_next = BASE_ACCUMULATOR;
    subtract_next = 1'b0;
    case (operation_next)
      P_NORTON_RE: begin
        base_select_next = BASE_NORTON_RE;
        subtract_next = 1'b1;
      end
      P_NORTON_IM: begin
        base_select_next = BASE_NORTON_IM;
        subtract_next = 1'b1;
      end
      P_CURRENT_IM: begin
        subtract_next = 1'b1;
      end
      P_SUBTRACT: begin
        subtract_next = 1'b1;
      end
      P_LOAD: begin
        base_select_next = BASE_ZERO;
      end
      default: begin
      end
    endcase
  end

  always @(posedge clk) begin
    base_select <= base_select_next;
    subtract <= subtract_next;
  end

  always @* begin
    case (base_select)
      BASE_NORTON_RE: base = {{12{norton_re[23]}}, norton_re, 20'hFFFFF};
      BASE_NORTON_IM: base = {{12{norton_im[23]}}, norton_im, 20'hFFFFF};
      BASE_ZERO:      base = 56'h0;
      default:        base = accumulator;
    endcase
  end

  wire [55:0] addend = subtract ? ~product : product;
  wire [55:0] total = base + addend + {55'h0, subtract};
  wire [23:0] interpolated_sine = sine + product[39:16];
  wire [23:0] interpolated_cosine = cosine + product[39:16];
  wire [29:0] speed_sum = {{6{speed[23]}}, speed} + product[52:23];
  wire [27:0] acceleration_next = {{4{power[23]}}, power} - {{4{electrical_power[23]}}, electrical_power} - damping_term;

  wire clamp_speed = (speed_sum[29:23] != 7'h00) && (speed_sum[29:23] != 7'h7F);
  wire clamp_accumulator = (accumulator[55:43] != 13'h0000) && (accumulator[55:43] != 13'h1FFF);
  wire [23:0] accumulator_saturated = clamp_accumulator ? {accumulator[55], {23{~accumulator[55]}}} : accumulator[43:20];

  // Every register below loads on its own steps, through its own clock gate
  localparam L_OPERAND = 0;
  localparam L_SINE = 1;
  localparam L_COSINE = 2;
  localparam L_DAMPING = 3;
  localparam L_EMF_IM = 4;
  localparam L_EMF_RE = 5;
  localparam L_ACCUMULATOR = 6;
  localparam L_CURRENT_RE = 7;
  localparam L_CURRENT_IM = 8;
  localparam L_SPEED = 9;
  localparam L_ANGLE = 10;
  localparam L_POWER = 11;
  localparam L_ACCELERATION = 12;
  localparam L_NORTON_IM = 13;
  localparam L_NORTON_RE = 14;
  localparam L_VOLTAGE = 15;
  localparam L_MACHINE = 16;
  localparam L_SINE_NEXT = 17;
  localparam LOADS = 18;

  wire [LOADS-1:0] load;
  wire [LOADS-1:0] load_clock;

  assign load[L_OPERAND] = issue;
  assign load[L_SINE] = capture_sine || operation == P_SINE;
  assign load[L_COSINE] = capture_sine || operation == P_COSINE;
  assign load[L_DAMPING] = (operation == P_DAMPING);
  assign load[L_EMF_IM] = (operation == P_EMF_IM);
  assign load[L_EMF_RE] = (operation == P_EMF_RE);
  assign load[L_ACCUMULATOR] = (operation == P_NORTON_RE) || (operation == P_NORTON_IM) || (operation == P_LOAD) || (operation == P_ADD) || (operation == P_SUBTRACT);
  assign load[L_CURRENT_RE] = (operation == P_CURRENT_RE);
  assign load[L_CURRENT_IM] = (operation == P_CURRENT_IM);
  assign load[L_SPEED] = (operation == P_SPEED);
  assign load[L_ANGLE] = (operation == P_ANGLE);
  assign load[L_POWER] = resolve_power;
  assign load[L_ACCELERATION] = resolve_acceleration;
  assign load[L_NORTON_IM] = resolve_norton_im;
  assign load[L_NORTON_RE] = resolve_norton_re;
  assign load[L_VOLTAGE] = running && step == VOLTAGE_CAPTURE;
  assign load[L_MACHINE] = capture_machine;
  assign load[L_SINE_NEXT] = capture_sine_next;

  genvar n;

  generate
    for (n = 0; n < LOADS; n = n + 1) begin : g_load
      nsol_clock_gate u_gate (
        .clk(clk),
        .enable(load[n] || !rst_n),
        .test_enable(scan_en),
        .gated_clk(load_clock[n])
      );
    end
  endgenerate

  always @(posedge load_clock[L_OPERAND]) begin
    operand_a <= next_a;
    operand_b <= next_b;
  end

  always @(posedge load_clock[L_SINE]) begin
    sine <= capture_sine ? sine_rdata[47:24] : interpolated_sine;
  end

  always @(posedge load_clock[L_COSINE]) begin
    cosine <= capture_sine ? sine_rdata[23:0] : interpolated_cosine;
  end

  always @(posedge load_clock[L_DAMPING]) begin
    damping_term <= product[47:20];
  end

  always @(posedge load_clock[L_EMF_IM]) begin
    emf_im <= product[47:22];
  end

  always @(posedge load_clock[L_EMF_RE]) begin
    emf_re <= product[47:22];
  end

  always @(posedge load_clock[L_ACCUMULATOR]) begin
    accumulator <= total;
  end

  always @(posedge load_clock[L_CURRENT_RE]) begin
    current_re <= total[48:20];
  end

  always @(posedge load_clock[L_CURRENT_IM]) begin
    current_im <= total[48:20];
  end

  always @(posedge load_clock[L_SPEED]) begin
    speed_new <= clamp_speed ? {speed_sum[29], {23{~speed_sum[29]}}} : speed_sum[23:0];
  end

  always @(posedge load_clock[L_ANGLE]) begin
    angle_new <= angle + product[43:20];
  end

  always @(posedge load_clock[L_POWER]) begin
    electrical_power <= accumulator_saturated;
  end

  always @(posedge load_clock[L_ACCELERATION]) begin
    acceleration <= acceleration_next;
  end

  always @(posedge load_clock[L_NORTON_IM]) begin
    norton_new_im <= accumulator_saturated;
  end

  always @(posedge load_clock[L_NORTON_RE]) begin
    norton_new_re <= accumulator_saturated;
  end

  always @(posedge load_clock[L_VOLTAGE]) begin
    voltage <= sol_rd_data;
  end

  always @(posedge load_clock[L_MACHINE]) begin
    machine <= mach_rdata[247:0];
  end

  always @(posedge load_clock[L_SINE_NEXT]) begin
    sine_next <= sine_rdata[47:0];
  end

  always @(posedge clk) begin
    if (!rst_n)
      overflow <= 1'b0;
    else
      overflow <= ((resolve_power || resolve_norton_im || resolve_norton_re) && clamp_accumulator) || (operation == P_SPEED && clamp_speed);
  end

  // Write-back and current change
  wire [24:0] change_re = {norton_new_re[23], norton_new_re} - {norton_re[23], norton_re};
  wire [24:0] change_im = {norton_new_im[23], norton_new_im} - {norton_im[23], norton_im};

  assign active = running | finishing;
  assign mach_read = read_machine;
  assign mach_write = finish_step && add_ready;
  assign mach_index = generator;
  assign mach_wdata = {8'h00, bus, norton_new_im, norton_new_re, machine[191:48], speed_new, angle_new};
  assign add_valid = finish_step;
  assign add_slot = bus;
  assign add_delta = {change_re, change_im};

endmodule
