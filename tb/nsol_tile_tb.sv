// Self-checking top-level testbench of nsol_tile
`timescale 1ns/1ps

module nsol_tile_tb;

  // register map
  localparam logic [11:0] ADDR_CONFIG           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL          = 12'h004;
  localparam logic [11:0] ADDR_STATUS           = 12'h008;
  localparam logic [11:0] ADDR_TOLERANCE        = 12'h00C;
  localparam logic [11:0] ADDR_ITERATION_CAP    = 12'h010;
  localparam logic [11:0] ADDR_INBOUND_COUNT    = 12'h014;
  localparam logic [11:0] ADDR_ANGLE_GAIN       = 12'h018;
  localparam logic [11:0] ADDR_STEP_COUNT       = 12'h01C;
  localparam logic [11:0] ADDR_ITERATIONS       = 12'h020;
  localparam logic [11:0] ADDR_MAX_DELTA        = 12'h024;
  localparam logic [11:0] ADDR_ITERATION_CYCLES = 12'h028;
  localparam logic [11:0] ADDR_IRQ_MASK         = 12'h02C;

  localparam int STATUS_BUSY           = 0;
  localparam int STATUS_STEP_DONE      = 1;
  localparam int STATUS_CAP_END        = 2;
  localparam int STATUS_OVERFLOW       = 3;
  localparam int STATUS_QUEUE_ERROR    = 4;
  localparam int STATUS_LOAD_DONE      = 5;
  localparam int STATUS_LOAD_ERROR     = 6;
  localparam int STATUS_EXCHANGE_ERROR = 7;
  localparam int STATUS_CONVERGED      = 8;

  localparam logic [31:0] IRQ_MASK_FIELD = 32'h0000_00FE;
  localparam logic [31:0] STICKY_BITS    = 32'h0000_00FE;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int AXI_TIMEOUT    = 400;      // aclk cycles
  localparam int LOAD_TIMEOUT   = 4000;     // clk cycles without a beat taken
  localparam int MAX_ERRORS     = 40;
  localparam int REGISTER_WORDS = 12;       // CONFIG to IRQ_MASK

  // ports
  logic         clk;
  logic         aclk;
  logic         rst_n;
  logic         aresetn;
  logic [127:0] load_data;
  logic         load_valid;
  logic         load_last;
  wire          load_ready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire          irq;
  wire  [63:0]  result_data;
  wire          result_valid;
  wire          result_last;
  logic         result_ready;
  wire  [63:0]  bnd_out_data;
  wire          bnd_out_valid;
  logic         bnd_out_ready;
  logic [63:0]  bnd_in_data;
  logic         bnd_in_valid;
  wire          bnd_in_ready;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  nsol_tile dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .load_data     (load_data),
    .load_valid    (load_valid),
    .load_last     (load_last),
    .load_ready    (load_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .result_data   (result_data),
    .result_valid  (result_valid),
    .result_last   (result_last),
    .result_ready  (result_ready),
    .bnd_out_data  (bnd_out_data),
    .bnd_out_valid (bnd_out_valid),
    .bnd_out_ready (bnd_out_ready),
    .bnd_in_data   (bnd_in_data),
    .bnd_in_valid  (bnd_in_valid),
    .bnd_in_ready  (bnd_in_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks. Inputs are driven at the falling edge of clk, and the checkers sample a quarter
  // period before the rising edge, so neither races the design's flops. aclk toggles at every
  // rising edge of clk, and a falling clk edge with aclk low is followed by an aclk rising edge.
  real              period_ns;
  longint unsigned  cycle;
  event             sample_point;

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    cycle = 0;
    period_ns = 1.176;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("INFO no +period_ns given, clk runs at %0.3f ns", period_ns);
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      aclk = ~aclk;
      cycle = cycle + 1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 4.0);
      -> sample_point;
      #(period_ns / 4.0);
    end
  end

  // run state
  string  test_name;
  int     seed;
  int     error_count;
  int     lanes;
  bit     lanes_printed;
  bit     random_inputs;
  bit     hold_results;
  bit     assertions_on;
  longint unsigned watchdog_cycles;

  task automatic fail(input string message);
    error_count = error_count + 1;
    if (error_count <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (error_count == MAX_ERRORS + 1)
      $display("ERROR further errors are counted but not printed");
  endtask

  task automatic finish_run();
    if (!assertions_on)
      fail("the design's assertions never came on, because a reset never acted");
    $display("INFO stop decisions checked after %0d end words, CAP_END and CONVERGED in %0d STATUS reads",
             decisions_checked, status_reads_checked);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  initial begin : watchdog
    watchdog_cycles = 400000;
    #1;
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, watchdog_cycles));
    finish_run();
  end

  // ---------------------------------------------------------------------------------------------
  // Reset tracking and port checks during resets
  // ---------------------------------------------------------------------------------------------

  // Counts of sample points (clk) and aclk sample points with the pin low or high. A reset
  // takes effect at the third edge after the pin falls, so the outputs must be low from the
  // fourth sample point, and they may rise only after the third edge after the pin rises.
  int  core_low_count;
  int  core_high_count;
  int  axi_low_count;
  int  axi_high_count;
  bit  core_acted;
  bit  axi_acted;
  bit  core_held;
  bit  axi_held;

  // AXI transactions in flight, as the master sees them
  bit               read_busy;
  bit               write_busy;
  longint unsigned  read_accept_edge;
  longint unsigned  write_accept_edge;
  longint unsigned  core_fall_edge;
  longint unsigned  core_rise_edge;
  bit               axi_untracked;
  longint unsigned  read_done_edge;
  longint unsigned  write_done_edge;
  bit               irq_low_required;
  int               irq_low_until;

  // between a reset trial's reset and the next START
  bit               trial_quiet;
  string            trial_name;

  always @(sample_point) begin
    if (!rst_n) begin
      core_low_count = core_low_count + 1;
      core_high_count = 0;
    end else begin
      core_low_count = 0;
      core_high_count = core_high_count + 1;
    end
    if (!rst_n && core_low_count >= 4)
      core_acted = 1'b1;
    core_held = core_acted && ((!rst_n && core_low_count >= 4) || (rst_n && core_high_count <= 3));
    if (core_held)
      note_core_reset();
    if (core_held) begin
      if (load_ready !== 1'b0)
        fail("load_ready is not low while the core is in reset");
      if (result_valid !== 1'b0)
        fail("result_valid is not low while the core is in reset");
      if (bnd_out_valid !== 1'b0)
        fail("bnd_out_valid is not low while the core is in reset");
      if (bnd_in_ready !== 1'b0)
        fail("bnd_in_ready is not low while the core is in reset");
    end
    if (trial_quiet && bnd_out_valid === 1'b1) begin
      fail($sformatf("%s: bnd_out_valid is high after the core reset and before the next START", trial_name));
      trial_quiet = 1'b0;
    end

    if (aclk === 1'b0) begin
      if (!aresetn) begin
        axi_low_count = axi_low_count + 1;
        axi_high_count = 0;
      end else begin
        axi_low_count = 0;
        axi_high_count = axi_high_count + 1;
      end
      if (!aresetn && axi_low_count >= 4)
        axi_acted = 1'b1;
      axi_held = axi_acted && ((!aresetn && axi_low_count >= 4) || (aresetn && axi_high_count <= 3));
      if (axi_held) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
          fail("an AXI ready is not low while the AXI side is in reset");
        if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
          fail("an AXI response valid is not low while the AXI side is in reset");
        if (irq !== 1'b0)
          fail("irq is not low during the AXI reset");
      end

      // Register accesses are held off while the core is in reset. The AXI side sees the
      // synchronized core reset at its next aclk edge, hence the two extra sample points.
      if (core_acted && axi_acted && !axi_held && aresetn && axi_high_count > 3 &&
          ((!rst_n && core_low_count >= 6) || (rst_n && core_high_count <= 3))) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
          fail("an AXI ready is high while the core is in reset (access not held off)");
      end
      if (core_acted && axi_acted && !rst_n && core_low_count >= 8 && irq !== 1'b0)
        fail("irq is high while the core is in reset");

      // no response without an access in flight
      if (axi_acted && !axi_untracked && aresetn && axi_high_count > 3) begin
        if (s_axi_rvalid === 1'b1 && !read_busy && (cycle + 1) > read_done_edge)
          fail("rvalid without a read in flight");
        if (s_axi_bvalid === 1'b1 && !write_busy && (cycle + 1) > write_done_edge)
          fail("bvalid without a write in flight");
      end
    end

    // irq low until the last result word of a held step
    if (irq_low_required && aclk === 1'b0 && irq === 1'b1 && result_index < irq_low_until) begin
      fail($sformatf("irq is high with %0d of %0d result words taken, before the step is done", result_index,
                     irq_low_until));
      irq_low_required = 1'b0;
    end

    // Assertions in the design stay off from time 0 until both resets have acted, because
    // every register, an assertion's own history included, powers up random.
    if (core_acted && axi_acted && !assertions_on) begin
      assertions_on = 1'b1;
      $asserton;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------------------------

  string        case_name;
  logic [127:0] case_load[$];
  logic [11:0]  case_register_address[$];
  logic [31:0]  case_register_value[$];
  int           case_steps;
  int           case_step_base;
  longint       expect_value[string];
  logic [31:0]  case_inbound_count;

  int           inbound_group_step[$];
  int           inbound_group_iteration[$];
  int           inbound_group_first[$];
  int           inbound_group_size[$];
  logic [63:0]  inbound_words[$];

  int           bnd_group_step[$];
  int           bnd_group_iteration[$];
  int           bnd_group_first[$];
  int           bnd_group_size[$];
  logic [63:0]  bnd_expect[$];

  logic [63:0]  result_expect[$];
  bit           result_expect_last[$];
  int           result_step_end[$];

  function automatic string case_file(input string name, input string file);
    return $sformatf("tests/cases/lanes%0d/%s/%s", lanes, name, file);
  endfunction

  function automatic bit blank_or_comment(input string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#")
        return 1'b1;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit parse_number(input string text, output longint value);
    longint unsigned raw;
    value = 0;
    if (text == "true" || text == "True" || text == "yes") begin
      value = 1;
      return 1'b1;
    end
    if (text == "false" || text == "False" || text == "no") begin
      value = 0;
      return 1'b1;
    end
    if (text.len() > 2 && text[0] == "0" && (text[1] == "x" || text[1] == "X")) begin
      if ($sscanf(text.substr(2, text.len() - 1), "%h", raw) != 1)
        return 1'b0;
      value = longint'(raw);
      return 1'b1;
    end
    if ($sscanf(text, "%d", value) != 1)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic open_case_file(input string name, input string file, output int handle);
    handle = $fopen(case_file(name, file), "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", case_file(name, file)));
  endtask

  task automatic read_case_procedure(input string name);
    int     handle;
    string  line;
    string  key;
    string  text;
    longint number;
    logic [127:0] beat;
    logic [63:0]  word;
    logic [31:0]  address;
    logic [31:0]  value;
    int     step;
    int     iteration;
    int     results_in_step;

    case_name = name;
    case_load.delete();
    case_register_address.delete();
    case_register_value.delete();
    expect_value.delete();
    inbound_group_step.delete();
    inbound_group_iteration.delete();
    inbound_group_first.delete();
    inbound_group_size.delete();
    inbound_words.delete();
    bnd_group_step.delete();
    bnd_group_iteration.delete();
    bnd_group_first.delete();
    bnd_group_size.delete();
    bnd_expect.delete();
    result_expect.delete();
    result_expect_last.delete();
    result_step_end.delete();
    case_steps = 0;
    case_step_base = 1;
    case_inbound_count = 0;

    // load beats
    open_case_file(name, "load.hex", handle);
    if (handle != 0) begin
      while ($fgets(line, handle) != 0) begin
        if (blank_or_comment(line))
          continue;
        if ($sscanf(line, "%h", beat) != 1)
          fail($sformatf("%s: unreadable line %s", case_file(name, "load.hex"), line));
        else
          case_load.push_back(beat);
      end
      $fclose(handle);
    end

    // registers written before the first step
    open_case_file(name, "regs.txt", handle);
    if (handle != 0) begin
      while ($fgets(line, handle) != 0) begin
        if (blank_or_comment(line))
          continue;
        if ($sscanf(line, "%h %h", address, value) != 2) begin
          fail($sformatf("%s: unreadable line %s", case_file(name, "regs.txt"), line));
          continue;
        end
        if (address[11:0] == ADDR_CONTROL && value[0])
          fail("regs.txt writes CONTROL.START, which the bench does itself");
        if (address[11:0] == ADDR_INBOUND_COUNT)
          case_inbound_count = value & 32'h1FF;
        case_register_address.push_back(address[11:0]);
        case_register_value.push_back(value);
      end
      $fclose(handle);
    end

    // steps
    open_case_file(name, "steps.txt", handle);
    if (handle != 0) begin
      while ($fgets(line, handle) != 0) begin
        if (blank_or_comment(line))
          continue;
        if ($sscanf(line, "%d", case_steps) != 1)
          fail($sformatf("%s: unreadable line %s", case_file(name, "steps.txt"), line));
        break;
      end
      $fclose(handle);
    end

    // inbound words, one group per iteration
    open_case_file(name, "inbound.hex", handle);
    if (handle != 0) begin
      while ($fgets(line, handle) != 0) begin
        if ($sscanf(line, " # step %d iteration %d", step, iteration) == 2) begin
          inbound_group_step.push_back(step);
          inbound_group_iteration.push_back(iteration);
          inbound_group_first.push_back(inbound_words.size());
          inbound_group_size.push_back(0);
          continue;
        end
        if (blank_or_comment(line))
          continue;
        if ($sscanf(line, "%h", word) != 1 || inbound_group_size.size() == 0) begin
          fail($sformatf("%s: unreadable or ungrouped line %s", case_file(name, "inbound.hex"), line));
          continue;
        end
        inbound_words.push_back(word);
        inbound_group_size[$] += 1;
      end
      $fclose(handle);
    end

    // outbound words, one group per iteration, closed by the end word
    open_case_file(name, "expect_bnd_out.hex", handle);
    if (handle != 0) begin
      while ($fgets(line, handle) != 0) begin
        if ($sscanf(line, " # step %d iteration %d", step, iteration) == 2) begin
          bnd_group_step.push_back(step);
          bnd_group_iteration.push_back(iteration);
          bnd_group_first.push_back(bnd_expect.size());
          bnd_group_size.push_back(0);
          continue;
        end
        if (blank_or_comment(line))
          continue;
        if ($sscanf(line, "%h", word) != 1 || bnd_group_size.size() == 0) begin
          fail($sformatf("%s: unreadable or ungrouped line %s", case_file(name, "expect_bnd_out.hex"), line));
          continue;
        end
        bnd_expect.push_back(word);
        bnd_group_size[$] += 1;
      end
      $fclose(handle);
      for (int g = 0; g < bnd_group_size.size(); g++) begin
        if (bnd_group_size[g] == 0 || bnd_expect[bnd_group_first[g] + bnd_group_size[g] - 1][63:62] != 2'b01)
          fail($sformatf("%s: group %0d does not close with an end word", case_file(name, "expect_bnd_out.hex"), g));
      end
    end

    // result words, one group per step
    open_case_file(name, "expect_results.hex", handle);
    if (handle != 0) begin
      results_in_step = 0;
      while ($fgets(line, handle) != 0) begin
        if ($sscanf(line, " # step %d", step) == 1) begin
          if (result_step_end.size() == 0 && results_in_step == 0)
            case_step_base = step;
          if (results_in_step != 0) begin
            result_step_end.push_back(result_expect.size());
            result_expect_last[result_expect_last.size() - 1] = 1'b1;
          end
          results_in_step = 0;
          continue;
        end
        if (blank_or_comment(line))
          continue;
        if ($sscanf(line, "%h", word) != 1) begin
          fail($sformatf("%s: unreadable line %s", case_file(name, "expect_results.hex"), line));
          continue;
        end
        result_expect.push_back(word);
        result_expect_last.push_back(1'b0);
        results_in_step++;
      end
      if (results_in_step != 0) begin
        result_step_end.push_back(result_expect.size());
        result_expect_last[result_expect_last.size() - 1] = 1'b1;
      end
      $fclose(handle);
    end

    // key value pairs
    open_case_file(name, "expect.txt", handle);
    if (handle != 0) begin
      while ($fgets(line, handle) != 0) begin
        if (blank_or_comment(line))
          continue;
        if ($sscanf(line, "%s %s", key, text) == 2 && key.len() > 5 && key.substr(0, 4) == "note_")
          continue;
        if ($sscanf(line, "%s %s", key, text) != 2 || !parse_number(text, number)) begin
          fail($sformatf("%s: unreadable line %s", case_file(name, "expect.txt"), line));
          continue;
        end
        expect_value[key] = number;
      end
      $fclose(handle);
    end

    if (case_load.size() == 0) begin
      fail($sformatf("case %s has no load beats", name));
      finish_run();
    end
    if (case_steps == 0)
      fail($sformatf("case %s has no steps", name));
    if (result_step_end.size() != case_steps)
      fail($sformatf("case %s: %0d result groups for %0d steps", name, result_step_end.size(), case_steps));
    if (expect_value.exists("steps") && expect_value["steps"] != case_steps)
      fail($sformatf("case %s: expect.txt gives %0d steps, steps.txt %0d", name, expect_value["steps"], case_steps));
    if (expect_value.exists("lanes") && expect_value["lanes"] != lanes)
      fail($sformatf("case %s: expect.txt is for %0d lanes, the design has %0d", name, expect_value["lanes"], lanes));
    $display("INFO case %s: %0d load beats, %0d steps, %0d outbound groups, %0d inbound groups, %0d result words",
             name, case_load.size(), case_steps, bnd_group_size.size(), inbound_group_size.size(), result_expect.size());
  endtask

  function automatic longint expected(input string key);
    if (!expect_value.exists(key))
      return -1;
    return expect_value[key];
  endfunction

  // Steps are counted from 1 in the bench. The case files may number them from 0 or 1, which
  // the first step header of the result file tells.
  function automatic int groups_through_step(input int step);
    int count = 0;
    for (int g = 0; g < bnd_group_step.size(); g++)
      if (bnd_group_step[g] <= step - 1 + case_step_base)
        count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Result port
  // ---------------------------------------------------------------------------------------------

  bit           result_random_ready;
  bit           result_paused;
  int           result_index;
  int           result_limit;
  bit           result_silent;
  int           result_mismatches;
  bit           result_hold;
  logic [64:0]  result_held;
  bit           load_ready_low_required;

  always @(negedge clk) begin
    if (random_inputs)
      result_ready = 1'($urandom());
    else if (result_paused)
      result_ready = 1'b0;
    else if (result_random_ready)
      result_ready = ($urandom_range(99, 0) < 55);
    else
      result_ready = 1'b1;

    if (!random_inputs && core_acted && rst_n && core_high_count > 3) begin
      if (result_hold && (result_valid !== 1'b1 || {result_last, result_data} !== result_held))
        fail("result_valid dropped or result word changed before it was taken");
      if (result_valid === 1'b1 && result_ready)
        take_result(result_data, result_last);
      result_hold = (result_valid === 1'b1) && !result_ready;
      result_held = {result_last, result_data};
    end else begin
      result_hold = 1'b0;
    end

    if (load_ready_low_required && load_ready !== 1'b0)
      fail("load_ready is high while a step runs");
  end

  task automatic take_result(input logic [63:0] word, input logic last);
    if (result_silent) begin
      fail($sformatf("result word %h after the step was cut off by a reset", word));
      return;
    end
    if (stop_expect != STOP_NONE && end_word_spacing > 0)
      check_result_delay(word);
    if (stop_expect != STOP_NONE)
      check_decision(1'b0, word);
    else if (!step_has_end_word)
      fail($sformatf("result word %h before any end-of-iteration word of its step", word));
    if (last)
      note_step_end();
    if (!streams_from_model) begin
      results_in_step++;
      if (last != (results_in_step == 320))
        fail($sformatf("result word %0d of the step has result_last %0b", results_in_step, last));
      if (last)
        results_in_step = 0;
      return;
    end
    if (result_index >= result_expect.size() || result_index >= result_limit) begin
      fail($sformatf("unexpected result word %h (word %0d)", word, result_index));
      result_index++;
      return;
    end
    if (word !== result_expect[result_index] || last !== result_expect_last[result_index]) begin
      result_mismatches++;
      if (result_mismatches <= 8)
        fail($sformatf("result word %0d of case %s: got %h last %0b, expected %h last %0b",
                       result_index, case_name, word, last, result_expect[result_index], result_expect_last[result_index]));
      else
        error_count++;
    end
    result_index++;
    if (result_index == result_limit)
      load_ready_low_required = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Boundary exchange: outbound checker and inbound partner
  // ---------------------------------------------------------------------------------------------

  bit               bnd_random_ready;
  int               bnd_ready_low_left;
  int               bnd_group_index;
  int               bnd_group_limit;
  bit               bnd_silent;
  logic [63:0]      bnd_current[$];
  longint unsigned  bnd_current_first_edge;
  bit               bnd_hold;
  logic [63:0]      bnd_held;
  int               bnd_mismatches;
  bit               bnd_order_noted;
  logic [7:0]       outbound_slot[$];
  longint unsigned  outbound_edge[$];

  longint unsigned  iteration_first_edge[$];
  longint unsigned  iteration_end_edge[$];
  int               iteration_number[$];
  bit               iteration_has_data[$];

  bit               partner_early;
  int               partner_max_delay;
  logic [63:0]      partner_queue[$];
  longint unsigned  partner_start_edge;
  int               partner_scheduled_group;
  bit               partner_fire;
  bit               inbound_allowed;
  longint unsigned  inbound_allowed_from;
  longint unsigned  inbound_end_edge;
  int               inbound_taken;
  int               early_offer_cycles;
  int               partner_gap_percent;
  bit               partner_offered;
  bit               partner_bad_word;
  logic [63:0]      partner_bad_value;

  // With end_word_spacing set, the inbound end word waits that many cycles after the
  // handshake of the last data word, so that the tile has drained its adds when it arrives.
  // Each step's first result word and ITERATION_CYCLES are then timed from the end words.
  int               end_word_spacing;
  longint unsigned  inbound_data_edge;
  longint unsigned  step_inbound_end_edges[$];
  int               timed_steps;
  longint           timed_iteration_cycles;

  // streams checked for consistency only, with a partner of the bench's own
  bit               streams_from_model;
  int               results_in_step;
  int               directed_inbound_words;
  int               directed_stop_iteration;
  int               directed_hold_iteration;
  bit               partner_held;
  int               end_hold_iteration;
  bit               end_word_held;
  logic [63:0]      end_word_at_hold;

  // INBOUND_COUNT as the bench wrote it. A write during a step may or may not count in the
  // iteration in which it lands, so that iteration may use the value before it.
  localparam int COUNT_ZERO    = 0;
  localparam int COUNT_NONZERO = 1;
  localparam int COUNT_EITHER  = 2;

  bit               inbound_count_known;
  logic [8:0]       inbound_count_written;
  logic [8:0]       inbound_count_before;
  bit               inbound_count_before_known;
  longint unsigned  inbound_write_done_edge;
  longint unsigned  iteration_begin_edge;
  int               window_count_kind;

  // Stop decision after each own end word, as the pins show it
  localparam int STOP_NONE         = 0;
  localparam int STOP_EXPECTED     = 1;
  localparam int CONTINUE_EXPECTED = 2;
  localparam int INBOUND_EXPECTED  = 3;
  localparam int INBOUND_OR_OWN    = 4;

  int               stop_expect;
  int               decisions_checked;
  int               status_reads_checked;
  bit               step_has_end_word;
  logic [63:0]      step_last_end_word;
  logic [63:0]      inbound_end_word;

  // CAP_END and CONVERGED as the bench expects them, from the last end word of each step
  bit               status_known;
  bit               cap_end_expected;
  bit               converged_expected;
  longint unsigned  status_change_edge;

  function automatic int count_kind(input logic [8:0] value);
    return (value == 9'd0) ? COUNT_ZERO : COUNT_NONZERO;
  endfunction

  // Kind of count that the iteration closed by an end word at this edge may have taken.
  function automatic int iteration_count_kind();
    int kind;
    if (!inbound_count_known)
      return COUNT_EITHER;
    if (write_busy && write_request_address[11:2] == ADDR_INBOUND_COUNT[11:2] && write_accept_edge != 0)
      return COUNT_EITHER;
    kind = count_kind(inbound_count_written);
    if (inbound_write_done_edge > iteration_begin_edge &&
        (!inbound_count_before_known || count_kind(inbound_count_before) != kind))
      return COUNT_EITHER;
    return kind;
  endfunction

  function automatic bit own_stop(input logic [63:0] end_word);
    return end_word[0] || end_word[1];
  endfunction

  function automatic string end_word_text(input logic [63:0] end_word);
    return $sformatf("end word %h of iteration %0d (converged %0b, cap reached %0b)", end_word, end_word[31:16],
                     end_word[0], end_word[1]);
  endfunction

  // The first word after an end word shows the decision: an outbound word means another
  // iteration, a result word a stop.
  task automatic check_decision(input bit continued, input logic [63:0] word);
    int rule;
    rule = stop_expect;
    decisions_checked++;
    if (rule == INBOUND_OR_OWN)
      rule = own_stop(step_last_end_word) ? STOP_EXPECTED : CONTINUE_EXPECTED;
    if (rule == INBOUND_EXPECTED) begin
      fail($sformatf("%s word %h after %s, before the inbound end word", continued ? "outbound" : "result", word,
                     end_word_text(step_last_end_word)));
    end else if (rule == STOP_EXPECTED && continued) begin
      if (window_count_kind == COUNT_NONZERO)
        fail($sformatf("outbound word %h after the inbound end word %h with stop set", word, inbound_end_word));
      else
        fail($sformatf("outbound word %h after %s with INBOUND_COUNT 0: the tile did not stop", word,
                       end_word_text(step_last_end_word)));
    end else if (rule == CONTINUE_EXPECTED && !continued) begin
      if (window_count_kind == COUNT_NONZERO)
        fail($sformatf("result word %h after the inbound end word %h with stop clear", word, inbound_end_word));
      else
        fail($sformatf("result word %h after %s with INBOUND_COUNT 0: the tile stopped", word,
                       end_word_text(step_last_end_word)));
    end
    stop_expect = STOP_NONE;
  endtask

  task automatic note_own_end_word(input logic [63:0] end_word, input longint unsigned edge_index);
    window_count_kind = iteration_count_kind();
    case (window_count_kind)
      COUNT_ZERO:    stop_expect = own_stop(end_word) ? STOP_EXPECTED : CONTINUE_EXPECTED;
      COUNT_NONZERO: stop_expect = INBOUND_EXPECTED;
      default:       stop_expect = INBOUND_OR_OWN;
    endcase
    step_has_end_word = 1'b1;
    step_last_end_word = end_word;
    inbound_end_word = '0;
    iteration_begin_edge = edge_index;
  endtask

  task automatic note_inbound_end_word(input logic [63:0] word);
    inbound_end_word = word;
    if (stop_expect == INBOUND_EXPECTED || stop_expect == INBOUND_OR_OWN) begin
      stop_expect = word[0] ? STOP_EXPECTED : CONTINUE_EXPECTED;
      window_count_kind = COUNT_NONZERO;
    end
  endtask

  // Once the inbound adds have drained, the decision comes 4 cycles after the handshake of
  // the inbound end word, and the first result word 3,473 cycles after the decision.
  localparam int DECISION_AFTER_INBOUND_END = 4;
  localparam int RESULT_AFTER_INBOUND_END   = 3477;

  task automatic check_result_delay(input logic [63:0] word);
    longint unsigned last_end;
    timed_steps++;
    timed_iteration_cycles = -1;
    if (step_inbound_end_edges.size() == 0 || step_inbound_end_edges[$] <= iteration_begin_edge) begin
      fail($sformatf("first result word %h of the step without an inbound end word after %s", word,
                     end_word_text(step_last_end_word)));
    end else begin
      last_end = step_inbound_end_edges[$];
      $display("INFO first result word of the step %0d cycles after the handshake of the inbound end word",
               cycle + 1 - last_end);
      if (cycle + 1 - last_end != RESULT_AFTER_INBOUND_END)
        fail($sformatf("first result word %h of the step taken %0d cycles after the handshake of the inbound end word, expected %0d",
                       word, cycle + 1 - last_end, RESULT_AFTER_INBOUND_END));
      if (step_inbound_end_edges.size() >= 2)
        timed_iteration_cycles = longint'(last_end + DECISION_AFTER_INBOUND_END) -
                                 longint'(step_inbound_end_edges[$ - 1] + DECISION_AFTER_INBOUND_END) - 1;
    end
    step_inbound_end_edges.delete();
  endtask

  // The last result word ends the step, and CAP_END and CONVERGED follow its last end word.
  task automatic note_step_end();
    if (!step_has_end_word)
      status_known = 1'b0;
    cap_end_expected = cap_end_expected || (step_last_end_word[1] && !step_last_end_word[0]);
    converged_expected = step_last_end_word[0];
    status_change_edge = cycle + 1;
    step_has_end_word = 1'b0;
    iteration_begin_edge = cycle + 1;
  endtask

  // STEP_DONE, CAP_END and CONVERGED change within 4 clk cycles of the last result word, and
  // a register write takes effect before its response. A read accepted later must agree.
  task automatic check_status_read(input logic [31:0] value, input longint unsigned accept_edge);
    if (!status_known || random_inputs || accept_edge <= status_change_edge + 4)
      return;
    status_reads_checked++;
    if (value[STATUS_CAP_END] !== cap_end_expected)
      fail($sformatf("STATUS %h: CAP_END is %0b, expected %0b from the last end word %h of the last step", value,
                     value[STATUS_CAP_END], cap_end_expected, step_last_end_word));
    if (value[STATUS_CONVERGED] !== converged_expected)
      fail($sformatf("STATUS %h: CONVERGED is %0b, expected %0b from the last end word %h of the last step", value,
                     value[STATUS_CONVERGED], converged_expected, step_last_end_word));
  endtask

  // Register writes that the bench tracks, applied at the response. A write without OKAY may
  // or may not have taken effect.
  task automatic note_register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                     input bit certain);
    if (address[11:2] == ADDR_INBOUND_COUNT[11:2] && (strobe[0] || strobe[1])) begin
      if (inbound_write_done_edge > iteration_begin_edge)
        inbound_count_before_known = 1'b0;
      else
        inbound_count_before_known = inbound_count_known;
      inbound_count_before = inbound_count_written;
      if (strobe[0])
        inbound_count_written[7:0] = data[7:0];
      if (strobe[1])
        inbound_count_written[8] = data[8];
      inbound_write_done_edge = cycle + 1;
      if (!certain)
        inbound_count_known = 1'b0;
    end
    if (address[11:2] == ADDR_STATUS[11:2] && strobe[0] && data[STATUS_CAP_END]) begin
      if (certain) begin
        cap_end_expected = 1'b0;
        status_change_edge = write_accept_edge;
      end else begin
        status_known = 1'b0;
      end
    end
    if (address[11:2] == ADDR_CONTROL[11:2] && strobe[0] && data[0] && certain && !step_has_end_word)
      iteration_begin_edge = write_accept_edge;
  endtask

  // A core reset clears every register.
  task automatic note_core_reset();
    inbound_count_known = 1'b1;
    inbound_count_written = 9'd0;
    inbound_count_before = 9'd0;
    inbound_count_before_known = 1'b1;
    inbound_write_done_edge = 0;
    status_known = 1'b1;
    cap_end_expected = 1'b0;
    converged_expected = 1'b0;
    status_change_edge = cycle;
  endtask

  function automatic int lane_of(input logic [63:0] word);
    return (lanes == 2) ? int'(word[55]) : 0;
  endfunction

  task automatic schedule_partner(input int group, input longint unsigned start_edge);
    int found = -1;
    if (group == partner_scheduled_group || group >= bnd_group_step.size())
      return;
    partner_scheduled_group = group;
    for (int i = 0; i < inbound_group_step.size(); i++)
      if (inbound_group_step[i] == bnd_group_step[group] && inbound_group_iteration[i] == bnd_group_iteration[group])
        found = i;
    if (found < 0)
      return;
    // one word of type 10 or 11 ahead of the group, which the tile must drop
    if (partner_bad_word) begin
      partner_queue.push_back(partner_bad_value);
      partner_bad_word = 1'b0;
    end
    for (int i = 0; i < inbound_group_size[found]; i++)
      partner_queue.push_back(inbound_words[inbound_group_first[found] + i]);
    partner_start_edge = start_edge;
    inbound_data_edge = start_edge;
  endtask

  task automatic close_outbound_group(input logic [63:0] end_word, input longint unsigned edge_index);
    int group;
    int first;
    int expected_data;
    bit same_order;
    logic [63:0] expected_lane[$];
    logic [63:0] actual_lane[$];

    group = bnd_group_index;
    iteration_first_edge.push_back(bnd_current.size() != 0 ? bnd_current_first_edge : edge_index);
    iteration_end_edge.push_back(edge_index);
    iteration_number.push_back(int'(end_word[31:16]));
    iteration_has_data.push_back(bnd_current.size() != 0);

    if (group >= bnd_group_size.size() || group >= bnd_group_limit) begin
      fail($sformatf("unexpected outbound end word %h (iteration group %0d)", end_word, group));
    end else begin
      first = bnd_group_first[group];
      expected_data = bnd_group_size[group] - 1;
      if (end_word !== bnd_expect[first + expected_data]) begin
        bnd_mismatches++;
        fail($sformatf("end word of step %0d iteration %0d: got %h, expected %h",
                       bnd_group_step[group], bnd_group_iteration[group], end_word, bnd_expect[first + expected_data]));
      end
      if (bnd_current.size() != expected_data) begin
        bnd_mismatches++;
        fail($sformatf("step %0d iteration %0d: %0d outbound data words, expected %0d",
                       bnd_group_step[group], bnd_group_iteration[group], bnd_current.size(), expected_data));
      end else begin
        // The order between lanes follows the closes and is free; within a lane it is fixed.
        for (int lane = 0; lane < lanes; lane++) begin
          expected_lane.delete();
          actual_lane.delete();
          for (int i = 0; i < expected_data; i++) begin
            if (lane_of(bnd_expect[first + i]) == lane)
              expected_lane.push_back(bnd_expect[first + i]);
            if (lane_of(bnd_current[i]) == lane)
              actual_lane.push_back(bnd_current[i]);
          end
          if (expected_lane.size() != actual_lane.size()) begin
            bnd_mismatches++;
            fail($sformatf("step %0d iteration %0d: lane %0d sent %0d outbound data words, expected %0d",
                           bnd_group_step[group], bnd_group_iteration[group], lane, actual_lane.size(), expected_lane.size()));
          end else begin
            for (int i = 0; i < actual_lane.size(); i++) begin
              if (actual_lane[i] !== expected_lane[i]) begin
                bnd_mismatches++;
                fail($sformatf("step %0d iteration %0d: outbound word %0d of lane %0d is %h, expected %h",
                               bnd_group_step[group], bnd_group_iteration[group], i, lane, actual_lane[i], expected_lane[i]));
                break;
              end
            end
          end
        end
        same_order = 1'b1;
        for (int i = 0; i < expected_data; i++)
          if (bnd_current[i] !== bnd_expect[first + i])
            same_order = 1'b0;
        if (!same_order && !bnd_order_noted) begin
          bnd_order_noted = 1'b1;
          $display("INFO outbound data words interleave across lanes in another order than the model's (allowed)");
        end
      end
      schedule_partner(group, edge_index + 1 + longint'($urandom_range(partner_max_delay - 1, 0)));
    end
    bnd_current.delete();
    bnd_group_index++;
  endtask

  // The bench's own partner sends directed_inbound_words data words of current 0 and an end
  // word after every own end word, with stop from directed_stop_iteration on. At
  // directed_hold_iteration it holds them back until the bench releases partner_start_edge.
  task automatic offer_directed_inbound(input logic [63:0] end_word, input longint unsigned edge_index);
    int iteration;
    bnd_current.delete();
    if (directed_inbound_words == 0)
      return;
    iteration = int'(end_word[31:16]);
    for (int i = 0; i < directed_inbound_words; i++)
      partner_queue.push_back({2'b00, 6'd0, 8'(i), 48'd0});
    partner_queue.push_back({2'b01, 61'd0, iteration >= directed_stop_iteration});
    if (iteration == directed_hold_iteration) begin
      partner_start_edge = '1;
      partner_held = 1'b1;
    end else begin
      partner_start_edge = edge_index + 1;
    end
  endtask

  task automatic take_outbound(input logic [63:0] word, input longint unsigned edge_index);
    if (bnd_silent) begin
      fail($sformatf("outbound word %h after the step was cut off by a reset", word));
      return;
    end
    if (stop_expect != STOP_NONE)
      check_decision(1'b1, word);
    if (word[63:62] == 2'b01) begin
      note_own_end_word(word, edge_index);
      if (streams_from_model)
        close_outbound_group(word, edge_index);
      else
        offer_directed_inbound(word, edge_index);
      inbound_allowed = 1'b1;
      inbound_allowed_from = edge_index + 1;
    end else begin
      if (bnd_current.size() == 0) begin
        bnd_current_first_edge = edge_index;
        if (partner_early && bnd_group_index % 2 == 0 && streams_from_model)
          schedule_partner(bnd_group_index, edge_index);
      end
      // a data word means that the previous iteration's inbound window has closed
      inbound_allowed = 1'b0;
      bnd_current.push_back(word);
      outbound_slot.push_back(word[55:48]);
      outbound_edge.push_back(edge_index);
    end
  endtask

  always @(negedge clk) begin
    longint unsigned next_edge;
    next_edge = cycle + 1;

    if (random_inputs) begin
      bnd_out_ready = 1'($urandom());
      bnd_in_valid = 1'($urandom());
      bnd_in_data = {$urandom(), $urandom()};
      partner_fire = 1'b0;
    end else begin
      // inbound partner: the word offered at the previous edge was taken
      if (partner_fire) begin
        if (partner_queue.size() != 0) begin
          if (partner_queue[0][63:62] == 2'b01) begin
            inbound_allowed = 1'b0;
            inbound_end_edge = next_edge - 1;
            if (end_word_spacing > 0)
              step_inbound_end_edges.push_back(inbound_end_edge);
            note_inbound_end_word(partner_queue[0]);
          end else begin
            inbound_data_edge = next_edge - 1;
          end
          void'(partner_queue.pop_front());
          inbound_taken++;
        end
        partner_fire = 1'b0;
        partner_offered = 1'b0;
      end
      if (partner_queue.size() != 0 && next_edge >= partner_start_edge &&
          !(end_word_spacing > 0 && partner_queue[0][63:62] == 2'b01 &&
            next_edge < inbound_data_edge + longint'(end_word_spacing)) &&
          (partner_offered || $urandom_range(99, 0) >= partner_gap_percent)) begin
        partner_offered = 1'b1;
        bnd_in_valid = 1'b1;
        bnd_in_data = partner_queue[0];
      end else begin
        bnd_in_valid = 1'b0;
        bnd_in_data = {$urandom(), $urandom()};
      end

      if (core_acted && rst_n && core_high_count > 3) begin
        if (bnd_in_valid && !inbound_allowed)
          early_offer_cycles++;
        partner_fire = bnd_in_valid && (bnd_in_ready === 1'b1);
        if (partner_fire && window_count_kind == COUNT_ZERO)
          fail($sformatf("inbound word %h taken although INBOUND_COUNT is 0", bnd_in_data));
        else if (partner_fire && !(inbound_allowed && next_edge >= inbound_allowed_from))
          fail($sformatf("inbound word %h taken before the tile sent its end-of-iteration word", bnd_in_data));
        if (bnd_in_ready === 1'b1 && !inbound_allowed && next_edge > inbound_end_edge + 1)
          fail("bnd_in_ready is high before the tile sent its end-of-iteration word");
      end else begin
        partner_fire = 1'b0;
      end

      // outbound: exchange network with optional low periods
      if (bnd_random_ready) begin
        if (bnd_ready_low_left > 0) begin
          bnd_ready_low_left--;
          bnd_out_ready = 1'b0;
        end else if ($urandom_range(99, 0) < 6) begin
          bnd_ready_low_left = $urandom_range(24, 1);
          bnd_out_ready = 1'b0;
        end else begin
          bnd_out_ready = 1'b1;
        end
      end else begin
        bnd_out_ready = 1'b1;
      end
      if (end_hold_iteration >= 0 && bnd_out_valid === 1'b1 && bnd_out_data[63:62] == 2'b01 &&
          int'(bnd_out_data[31:16]) == end_hold_iteration) begin
        bnd_out_ready = 1'b0;
        end_word_held = 1'b1;
        end_word_at_hold = bnd_out_data;
      end

      if (core_acted && rst_n && core_high_count > 3) begin
        if (bnd_hold && (bnd_out_valid !== 1'b1 || bnd_out_data !== bnd_held))
          fail("bnd_out_valid dropped or outbound word changed before it was taken");
        if (bnd_out_valid === 1'b1 && bnd_out_ready)
          take_outbound(bnd_out_data, next_edge);
        bnd_hold = (bnd_out_valid === 1'b1) && !bnd_out_ready;
        bnd_held = bnd_out_data;
      end else begin
        bnd_hold = 1'b0;
      end
    end
  end

  // Forget every stream in flight, after a reset has cut a step off or before a new case.
  task automatic restart_streams();
    result_index = 0;
    result_limit = result_expect.size();
    result_mismatches = 0;
    result_hold = 1'b0;
    bnd_group_index = 0;
    bnd_group_limit = bnd_group_size.size();
    bnd_current.delete();
    bnd_hold = 1'b0;
    bnd_mismatches = 0;
    outbound_slot.delete();
    outbound_edge.delete();
    iteration_first_edge.delete();
    iteration_end_edge.delete();
    iteration_number.delete();
    iteration_has_data.delete();
    partner_queue.delete();
    step_inbound_end_edges.delete();
    partner_scheduled_group = -1;
    partner_fire = 1'b0;
    partner_offered = 1'b0;
    inbound_allowed = 1'b0;
    inbound_allowed_from = 0;
    inbound_end_edge = 0;
    inbound_taken = 0;
    early_offer_cycles = 0;
    load_ready_low_required = 1'b0;
    results_in_step = 0;
    partner_held = 1'b0;
    end_hold_iteration = -1;
    end_word_held = 1'b0;
    stop_expect = STOP_NONE;
    step_has_end_word = 1'b0;
    step_last_end_word = '0;
    inbound_end_word = '0;
    window_count_kind = COUNT_EITHER;
  endtask

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------------------------

  bit  axi_stall;
  bit  read_address_taken;
  bit  write_request_taken;

  task automatic axi_drive_point();
    do
      @(negedge clk);
    while (aclk !== 1'b0);
  endtask

  // One process per AXI direction carries every access, so that the handshake code exists once
  // in the compiled bench. The tasks below hand it a request and wait for the outcome.
  bit           read_request;
  logic [11:0]  read_request_address;
  bit           read_request_immediate;
  logic [31:0]  read_result_data;
  logic [1:0]   read_result_response;
  bit           read_result_dropped;

  bit           write_request;
  logic [11:0]  write_request_address;
  logic [31:0]  write_request_data;
  logic [3:0]   write_request_strobe;
  int           write_request_address_delay;
  int           write_request_data_delay;
  bit           write_request_immediate;
  logic [1:0]   write_result_response;
  bit           write_result_dropped;

  initial begin : read_channel
    bit address_fire;
    bit address_done;
    bit hold;
    logic [33:0] held;
    int waited;

    read_request = 1'b0;
    forever begin
      wait (read_request);
      address_fire = 1'b0;
      address_done = 1'b0;
      hold = 1'b0;
      held = '0;
      waited = 0;
      read_result_dropped = 1'b0;
      read_result_data = '0;
      read_result_response = 2'b11;
      read_busy = 1'b1;
      read_address_taken = 1'b0;
      read_accept_edge = 0;
      if (!read_request_immediate || aclk !== 1'b0)
        axi_drive_point();
      forever begin
        if (!aresetn) begin
          s_axi_arvalid = 1'b0;
          s_axi_rready = 1'b1;
          read_result_dropped = 1'b1;
          break;
        end
        if (hold && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== held))
          fail("rvalid dropped or read data changed before rready");
        if (address_fire) begin
          s_axi_arvalid = 1'b0;
          address_done = 1'b1;
          address_fire = 1'b0;
          read_address_taken = 1'b1;
        end
        if (!address_done) begin
          s_axi_araddr = read_request_address;
          s_axi_arvalid = 1'b1;
        end
        s_axi_rready = axi_stall ? ($urandom_range(3, 0) != 0) : 1'b1;
        address_fire = s_axi_arvalid && (s_axi_arready === 1'b1);
        if (address_fire)
          read_accept_edge = cycle + 1;
        // a response still being taken at this edge belongs to the previous read
        if (s_axi_rvalid === 1'b1 && s_axi_rready && cycle + 1 > read_done_edge) begin
          if (!address_done)
            fail($sformatf("read response before the read address %h was taken", read_request_address));
          read_result_data = s_axi_rdata;
          read_result_response = s_axi_rresp;
          read_done_edge = cycle + 1;
          if (read_request_address[11:2] == ADDR_STATUS[11:2] && s_axi_rresp === RESP_OKAY)
            check_status_read(s_axi_rdata, read_accept_edge);
          break;
        end
        hold = (s_axi_rvalid === 1'b1) && cycle + 1 > read_done_edge;
        held = {s_axi_rresp, s_axi_rdata};
        waited++;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI read of %h hangs", read_request_address));
          s_axi_arvalid = 1'b0;
          read_result_dropped = 1'b1;
          break;
        end
        axi_drive_point();
      end
      read_busy = 1'b0;
      read_request = 1'b0;
    end
  end

  initial begin : write_channel
    bit address_fire;
    bit address_done;
    bit data_fire;
    bit data_done;
    bit hold;
    logic [1:0] held;
    int waited;

    write_request = 1'b0;
    forever begin
      wait (write_request);
      address_fire = 1'b0;
      address_done = 1'b0;
      data_fire = 1'b0;
      data_done = 1'b0;
      hold = 1'b0;
      held = '0;
      waited = 0;
      write_result_dropped = 1'b0;
      write_result_response = 2'b11;
      write_busy = 1'b1;
      write_request_taken = 1'b0;
      write_accept_edge = 0;
      if (!write_request_immediate || aclk !== 1'b0)
        axi_drive_point();
      forever begin
        if (!aresetn) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_bready = 1'b1;
          write_result_dropped = 1'b1;
          break;
        end
        if (hold && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held))
          fail("bvalid dropped or write response changed before bready");
        if (address_fire) begin
          s_axi_awvalid = 1'b0;
          address_done = 1'b1;
          address_fire = 1'b0;
        end
        if (data_fire) begin
          s_axi_wvalid = 1'b0;
          data_done = 1'b1;
          data_fire = 1'b0;
        end
        write_request_taken = address_done && data_done;
        if (!address_done && waited >= write_request_address_delay) begin
          s_axi_awaddr = write_request_address;
          s_axi_awvalid = 1'b1;
        end
        if (!data_done && waited >= write_request_data_delay) begin
          s_axi_wdata = write_request_data;
          s_axi_wstrb = write_request_strobe;
          s_axi_wvalid = 1'b1;
        end
        s_axi_bready = axi_stall ? ($urandom_range(3, 0) != 0) : 1'b1;
        address_fire = s_axi_awvalid && (s_axi_awready === 1'b1);
        data_fire = s_axi_wvalid && (s_axi_wready === 1'b1);
        if ((address_fire && !data_done && !data_fire) || (data_fire && !address_done && !address_fire))
          fail($sformatf("write address and data of %h taken at different edges", write_request_address));
        if (address_fire && data_fire)
          write_accept_edge = cycle + 1;
        if (s_axi_bvalid === 1'b1 && s_axi_bready && cycle + 1 > write_done_edge) begin
          if (!(address_done && data_done))
            fail($sformatf("write response before address and data of %h were taken", write_request_address));
          write_result_response = s_axi_bresp;
          write_done_edge = cycle + 1;
          break;
        end
        hold = (s_axi_bvalid === 1'b1) && cycle + 1 > write_done_edge;
        held = s_axi_bresp;
        waited++;
        if (waited > AXI_TIMEOUT + write_request_address_delay + write_request_data_delay) begin
          fail($sformatf("AXI write of %h hangs", write_request_address));
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          write_result_dropped = 1'b1;
          break;
        end
        axi_drive_point();
      end
      if (address_done && data_done)
        note_register_write(write_request_address, write_request_data, write_request_strobe,
                            !write_result_dropped && write_result_response === RESP_OKAY);
      write_busy = 1'b0;
      write_request = 1'b0;
    end
  end

  // With immediate set and called at an aclk drive point, the access is presented at once.
  task automatic axi_read_raw(input logic [11:0] address, input bit immediate,
                              output logic [31:0] data, output logic [1:0] response, output bit dropped);
    read_request_address = address;
    read_request_immediate = immediate;
    read_request = 1'b1;
    wait (!read_request);
    data = read_result_data;
    response = read_result_response;
    dropped = read_result_dropped;
  endtask

  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int address_delay, input int data_delay, input bit immediate,
                               output logic [1:0] response, output bit dropped);
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request_address_delay = address_delay;
    write_request_data_delay = data_delay;
    write_request_immediate = immediate;
    write_request = 1'b1;
    wait (!write_request);
    response = write_result_response;
    dropped = write_result_dropped;
  endtask

  // Register accesses with their checks, carried by one process for the same reason.
  localparam int REGISTER_WRITE  = 0;
  localparam int REGISTER_READ   = 1;
  localparam int REGISTER_EXPECT = 2;

  bit           register_request;
  int           register_request_kind;
  logic [11:0]  register_request_address;
  logic [31:0]  register_request_data;
  logic [3:0]   register_request_strobe;
  string        register_request_what;
  logic [31:0]  register_result_data;

  initial begin : register_channel
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;

    register_request = 1'b0;
    forever begin
      wait (register_request);
      if (register_request_kind == REGISTER_WRITE) begin
        axi_write_raw(register_request_address, register_request_data, register_request_strobe, 0, 0, 1'b0, response, dropped);
        if (!dropped && response !== RESP_OKAY)
          fail($sformatf("write of %h to %h answered %b, expected OKAY", register_request_data, register_request_address, response));
      end else begin
        axi_read_raw(register_request_address, 1'b0, data, response, dropped);
        if (!dropped && response !== RESP_OKAY)
          fail($sformatf("read of %h answered %b, expected OKAY", register_request_address, response));
        register_result_data = data;
        if (register_request_kind == REGISTER_EXPECT && data !== register_request_data)
          fail($sformatf("%s: register %h reads %h, expected %h", register_request_what, register_request_address, data,
                         register_request_data));
      end
      register_request = 1'b0;
    end
  end

  task automatic register_access(input int kind, input logic [11:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, input string what);
    register_request_kind = kind;
    register_request_address = address;
    register_request_data = data;
    register_request_strobe = strobe;
    register_request_what = what;
    register_request = 1'b1;
    wait (!register_request);
  endtask

  task automatic reg_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    register_access(REGISTER_WRITE, address, data, strobe, "");
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    register_access(REGISTER_WRITE, address, data, 4'hF, "");
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    register_access(REGISTER_READ, address, 32'd0, 4'hF, "");
    data = register_result_data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected_value, input string what);
    register_access(REGISTER_EXPECT, address, expected_value, 4'hF, what);
  endtask

  task automatic read_config();
    logic [31:0] value;
    reg_read(ADDR_CONFIG, value);
    if (value[31:16] !== 16'h4E53 || value[15:8] !== 8'd8 || value[7:4] !== 4'd0)
      fail($sformatf("CONFIG reads %h, expected 4E5308%01x", value, value[3:0]));
    if (value[3:0] < 1 || value[3:0] > 2)
      fail($sformatf("CONFIG gives %0d lanes, expected 1 or 2", value[3:0]));
    if (!lanes_printed) begin
      lanes = int'(value[3:0]);
      lanes_printed = 1'b1;
      $display("FIGURE lanes %0d", lanes);
    end else if (int'(value[3:0]) != lanes) begin
      fail($sformatf("CONFIG lane count changed to %0d", value[3:0]));
    end
  endtask

  function automatic logic [31:0] config_value();
    return {16'h4E53, 8'd8, 4'd0, 4'(lanes)};
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Load port
  // ---------------------------------------------------------------------------------------------

  int  load_gap_percent;
  int  load_taken;
  bit  load_abort;

  // Streams beats first..first+count-1 of the case. With immediate set the first beat is
  // offered at the current falling edge. A process of its own carries the stream, as for AXI.
  bit  load_request;
  int  load_request_first;
  int  load_request_count;
  bit  load_request_last;
  bit  load_request_immediate;

  initial begin : load_channel
    int  index;
    bit  offered;
    bit  fire;
    int  waited;

    load_request = 1'b0;
    forever begin
      wait (load_request);
      index = load_request_first;
      offered = 1'b0;
      fire = 1'b0;
      waited = 0;
      if (!load_request_immediate)
        @(negedge clk);
      forever begin
        if (fire) begin
          index++;
          load_taken++;
          offered = 1'b0;
          waited = 0;
        end
        if (index >= load_request_first + load_request_count || load_abort)
          break;
        if (!offered && load_gap_percent > 0 && $urandom_range(99, 0) < load_gap_percent) begin
          load_valid = 1'b0;
          load_last = 1'b0;
          load_data = {$urandom(), $urandom(), $urandom(), $urandom()};
        end else begin
          offered = 1'b1;
          load_valid = 1'b1;
          load_data = case_load[index];
          load_last = load_request_last && (index == load_request_first + load_request_count - 1);
        end
        fire = load_valid && (load_ready === 1'b1);
        waited++;
        if (waited > LOAD_TIMEOUT) begin
          fail($sformatf("load beat %0d not taken within %0d cycles", index, LOAD_TIMEOUT));
          break;
        end
        @(negedge clk);
      end
      load_valid = 1'b0;
      load_last = 1'b0;
      load_request = 1'b0;
    end
  end

  task automatic load_beats(input int first, input int count, input bit last_on_final, input bit immediate);
    load_abort = 1'b0;
    load_request_first = first;
    load_request_count = count;
    load_request_last = last_on_final;
    load_request_immediate = immediate;
    load_request = 1'b1;
    wait (!load_request);
  endtask

  // Sends one extra beat (for example with a dropped target) and waits until it is taken.
  task automatic load_single(input logic [127:0] beat, input bit last);
    int waited;
    waited = 0;
    @(negedge clk);
    load_valid = 1'b1;
    load_data = beat;
    load_last = last;
    while (load_ready !== 1'b1 && waited < LOAD_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= LOAD_TIMEOUT)
      fail("single load beat not taken");
    @(negedge clk);
    load_valid = 1'b0;
    load_last = 1'b0;
  endtask

  task automatic wait_status_bit(input int bit_index, input bit level, input int limit, input string what);
    logic [31:0] value;
    int tries;
    tries = 0;
    forever begin
      reg_read(ADDR_STATUS, value);
      if (value[bit_index] === level)
        break;
      tries++;
      if (tries > limit) begin
        fail($sformatf("%s: STATUS bit %0d stays %0b (STATUS %h)", what, bit_index, value[bit_index], value));
        break;
      end
    end
  endtask

  task automatic load_case_procedure(input bit check_done_flag);
    logic [31:0] value;
    load_beats(0, case_load.size() - 1, 1'b0, 1'b0);
    if (check_done_flag) begin
      reg_read(ADDR_STATUS, value);
      if (value[STATUS_LOAD_DONE] !== 1'b0)
        fail($sformatf("LOAD_DONE set before the beat with load_last (STATUS %h)", value));
    end
    load_beats(case_load.size() - 1, 1, 1'b1, 1'b0);
    wait_status_bit(STATUS_LOAD_DONE, 1'b1, 8, "LOAD_DONE after load_last");
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_LOAD_ERROR] !== 1'b0)
      fail($sformatf("LOAD_ERROR set by a case load (STATUS %h)", value));
    reg_write(ADDR_STATUS, 32'd1 << STATUS_LOAD_DONE);
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_LOAD_DONE] !== 1'b0)
      fail($sformatf("LOAD_DONE not cleared by writing 1 (STATUS %h)", value));
  endtask

  task automatic write_case_registers();
    for (int i = 0; i < case_register_address.size(); i++)
      reg_write(case_register_address[i], case_register_value[i]);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------------------------

  task automatic wait_irq(input bit level, input int limit, output bit reached);
    int waited;
    waited = 0;
    reached = 1'b0;
    forever begin
      axi_drive_point();
      if (irq === level) begin
        reached = 1'b1;
        break;
      end
      waited++;
      if (waited > limit)
        break;
    end
  endtask

  function automatic int step_timeout(input int step);
    longint iterations;
    iterations = expected($sformatf("iterations_step%0d", step - 1 + case_step_base));
    if (iterations < 1)
      iterations = 16;
    return 20000 + int'(iterations) * 8000;
  endfunction

  // Starts step number step and waits for STEP_DONE, through irq or by polling STATUS.
  task automatic start_and_wait_step_procedure(input int step, input bit use_irq);
    bit reached;
    int limit;
    if (hold_results) begin
      start_and_wait_held_step(step);
      return;
    end
    limit = step_timeout(step);
    reg_write(ADDR_CONTROL, use_irq ? 32'h3 : 32'h1);
    if (use_irq) begin
      wait_irq(1'b1, limit / 2, reached);
      if (!reached)
        fail($sformatf("step %0d of case %s: no irq within %0d cycles", step, case_name, limit));
    end else begin
      wait_status_bit(STATUS_STEP_DONE, 1'b1, limit / 16, $sformatf("step %0d of case %s", step, case_name));
    end
  endtask

  // The results of the step wait with result_ready low. Until the last word is taken the step
  // is busy, STATUS shows neither STEP_DONE nor CAP_END, CONVERGED keeps the previous step's
  // value, STEP_COUNT stays, and irq stays low with CAP_END enabled. The end of the step then
  // shows in one STATUS word, with the flags of the step's last end word.
  task automatic start_and_wait_held_step(input int step);
    logic [31:0] value;
    logic [31:0] step_count;
    logic [63:0] end_word;
    bit          converged_before;
    bit          converged_after;
    bit          cap_end_after;
    int          group;
    int          words_before;
    int          waited;
    int          reads;
    bit          streaming_error;
    string       what;

    what = $sformatf("step %0d of case %s", step, case_name);
    group = groups_through_step(step) - 1;
    end_word = bnd_expect[bnd_group_first[group] + bnd_group_size[group] - 1];
    converged_after = end_word[0];
    cap_end_after = end_word[1] && !end_word[0];
    reg_read(ADDR_STATUS, value);
    converged_before = value[STATUS_CONVERGED];
    reg_read(ADDR_STEP_COUNT, step_count);
    reg_write(ADDR_STATUS, 32'd1 << STATUS_CAP_END);
    reg_write(ADDR_IRQ_MASK, 32'd1 << STATUS_CAP_END);
    words_before = result_index;
    irq_low_until = result_step_end[step - 1];
    irq_low_required = 1'b1;
    result_paused = 1'b1;
    reg_write(ADDR_CONTROL, 32'h3);

    // solve and integrate
    waited = 0;
    while (result_valid !== 1'b1 && waited < step_timeout(step)) begin
      @(negedge clk);
      waited++;
    end
    if (result_valid !== 1'b1)
      fail($sformatf("%s: no result word within the step time-out", what));

    // results waiting
    repeat (20)
      @(negedge clk);
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_BUSY] !== 1'b1 || value[STATUS_STEP_DONE] !== 1'b0 || value[STATUS_CAP_END] !== 1'b0 ||
        value[STATUS_CONVERGED] !== converged_before)
      fail($sformatf("%s: STATUS %h while the results wait, expected BUSY set, STEP_DONE and CAP_END clear, CONVERGED %0b",
                     what, value, converged_before));
    expect_register(ADDR_STEP_COUNT, step_count, {what, ", STEP_COUNT while the results wait"});
    repeat (8)
      axi_drive_point();
    if (result_index != words_before || result_valid !== 1'b1)
      fail($sformatf("%s: result word taken or withdrawn while result_ready was low", what));

    // results taken, polling STATUS until the step is done
    result_paused = 1'b0;
    reads = 0;
    streaming_error = 1'b0;
    forever begin
      reg_read(ADDR_STATUS, value);
      reads++;
      if (value[STATUS_STEP_DONE] === 1'b1) begin
        if (value[STATUS_BUSY] !== 1'b0 || value[STATUS_CAP_END] !== cap_end_after ||
            value[STATUS_CONVERGED] !== converged_after)
          fail($sformatf("%s: STATUS %h with STEP_DONE, expected BUSY clear, CAP_END %0b, CONVERGED %0b",
                         what, value, cap_end_after, converged_after));
        if (result_index != result_step_end[step - 1])
          fail($sformatf("%s: STEP_DONE with %0d of %0d result words taken", what, result_index, result_step_end[step - 1]));
        break;
      end
      if (!streaming_error &&
          (value[STATUS_BUSY] !== 1'b1 || value[STATUS_CAP_END] !== 1'b0 || value[STATUS_CONVERGED] !== converged_before)) begin
        fail($sformatf("%s: STATUS %h during result streaming, expected BUSY set, CAP_END clear, CONVERGED %0b",
                       what, value, converged_before));
        streaming_error = 1'b1;
      end
      if (reads > 200) begin
        fail($sformatf("%s: STEP_DONE not set after the results were released (STATUS %h)", what, value));
        break;
      end
    end
    expect_irq(1'b1, {"at the end of ", what});
    irq_low_required = 1'b0;
    reg_write(ADDR_IRQ_MASK, 32'h0);
  endtask

  task automatic finish_step_procedure(input int step, input int step_count_base, input bit use_irq);
    logic [31:0] value;
    bit reached;
    longint iterations;

    reg_read(ADDR_STATUS, value);
    if (value[STATUS_STEP_DONE] !== 1'b1 || value[STATUS_BUSY] !== 1'b0)
      fail($sformatf("step %0d of case %s: STATUS %h after the step, expected STEP_DONE set and BUSY clear", step, case_name, value));
    if (result_index != result_step_end[step - 1])
      fail($sformatf("step %0d of case %s: %0d result words taken by STEP_DONE, expected %0d",
                     step, case_name, result_index, result_step_end[step - 1]));
    if (bnd_group_index != groups_through_step(step))
      fail($sformatf("step %0d of case %s: %0d end-of-iteration words, expected %0d",
                     step, case_name, bnd_group_index, groups_through_step(step)));
    reg_write(ADDR_STATUS, 32'd1 << STATUS_STEP_DONE);
    if (use_irq) begin
      wait_irq(1'b0, 4, reached);
      if (!reached)
        fail("irq stays high after STEP_DONE was cleared");
    end
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_STEP_DONE] !== 1'b0)
      fail($sformatf("STEP_DONE not cleared by writing 1 (STATUS %h)", value));
    iterations = expected($sformatf("iterations_step%0d", step - 1 + case_step_base));
    reg_read(ADDR_ITERATIONS, value);
    if (iterations < 0)
      fail($sformatf("expect.txt of case %s has no iterations_step%0d", case_name, step - 1 + case_step_base));
    else if (value !== 32'(iterations))
      fail($sformatf("step %0d of case %s: ITERATIONS reads %0d, expected %0d", step, case_name, value, iterations));
    reg_read(ADDR_STEP_COUNT, value);
    if (value !== 32'(step_count_base + step))
      fail($sformatf("STEP_COUNT reads %0d, expected %0d", value, step_count_base + step));
  endtask

  task automatic check_case_end_procedure();
    logic [31:0] value;
    logic [31:0] expected_status;
    longint flag;
    string  names[5];
    int     bits[5];

    names[0] = "converged";      bits[0] = STATUS_CONVERGED;
    names[1] = "cap_end";        bits[1] = STATUS_CAP_END;
    names[2] = "overflow";       bits[2] = STATUS_OVERFLOW;
    names[3] = "queue_error";    bits[3] = STATUS_QUEUE_ERROR;
    names[4] = "exchange_error"; bits[4] = STATUS_EXCHANGE_ERROR;
    expected_status = 32'd0;
    for (int i = 0; i < 5; i++) begin
      flag = expected(names[i]);
      if (flag < 0)
        fail($sformatf("expect.txt of case %s has no %s", case_name, names[i]));
      else if (flag != 0)
        expected_status[bits[i]] = 1'b1;
    end
    reg_read(ADDR_STATUS, value);
    if (value !== expected_status)
      fail($sformatf("case %s ends with STATUS %h, expected %h", case_name, value, expected_status));

    flag = expected("max_delta");
    reg_read(ADDR_MAX_DELTA, value);
    if (flag < 0)
      fail($sformatf("expect.txt of case %s has no max_delta", case_name));
    else if (value !== 32'(flag))
      fail($sformatf("case %s: MAX_DELTA reads %0d, expected %0d", case_name, value, flag));

    flag = expected("step_count");
    if (flag >= 0) begin
      reg_read(ADDR_STEP_COUNT, value);
      if (value !== 32'(flag))
        fail($sformatf("case %s: STEP_COUNT reads %0d, expected %0d", case_name, value, flag));
    end

    reg_read(ADDR_ITERATION_CYCLES, value);
    $display("INFO case %s: ITERATION_CYCLES reads %0d", case_name, value);
    if (value[31:16] !== 16'd0 || value[15:0] == 16'd0)
      fail($sformatf("case %s: ITERATION_CYCLES reads %h after a step", case_name, value));

    if (result_index != result_expect.size())
      fail($sformatf("case %s: %0d of %0d result words taken", case_name, result_index, result_expect.size()));
    if (bnd_group_index != bnd_group_size.size())
      fail($sformatf("case %s: %0d of %0d end-of-iteration words seen", case_name, bnd_group_index, bnd_group_size.size()));
    if (bnd_current.size() != 0)
      fail($sformatf("case %s: %0d outbound data words after the last end word", case_name, bnd_current.size()));
    if (case_inbound_count != 0 && (partner_queue.size() != 0 || inbound_taken != inbound_words.size()))
      fail($sformatf("case %s: %0d of %0d inbound words taken", case_name, inbound_taken, inbound_words.size()));
  endtask

  // Spacing of the first outbound words of consecutive iterations within a step, in clk cycles.
  task automatic report_iteration_cycles(input bit as_figure);
    longint unsigned worst;
    longint unsigned worst_end;
    longint unsigned spacing;
    int pairs;
    bit used_end_words;
    worst = 0;
    worst_end = 0;
    pairs = 0;
    used_end_words = 1'b0;
    for (int i = 1; i < iteration_number.size(); i++) begin
      if (iteration_number[i] != iteration_number[i - 1] + 1)
        continue;
      pairs++;
      if (iteration_has_data[i] && iteration_has_data[i - 1]) begin
        spacing = iteration_first_edge[i] - iteration_first_edge[i - 1];
      end else begin
        spacing = iteration_end_edge[i] - iteration_end_edge[i - 1];
        used_end_words = 1'b1;
      end
      if (spacing > worst)
        worst = spacing;
      if (iteration_end_edge[i] - iteration_end_edge[i - 1] > worst_end)
        worst_end = iteration_end_edge[i] - iteration_end_edge[i - 1];
    end
    if (pairs == 0) begin
      if (as_figure)
        fail($sformatf("case %s has no two consecutive iterations to measure", case_name));
      return;
    end
    $display("INFO case %s: %0d iteration pairs, largest spacing %0d cycles between first outbound words, %0d between end words",
             case_name, pairs, worst, worst_end);
    if (used_end_words)
      $display("INFO case %s: end words stand in where an iteration had no data word", case_name);
    if (expected("model_iteration_cycles") >= 0)
      $display("INFO case %s: the model gives %0d cycles per iteration", case_name, expected("model_iteration_cycles"));
    if (as_figure)
      $display("FIGURE iteration_cycles %0d", worst);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------------------------

  task automatic quiet_inputs();
    load_valid = 1'b0;
    load_last = 1'b0;
    load_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
  endtask

  // Both resets for 16 clk cycles, released at an aclk drive point.
  task automatic full_reset();
    @(negedge clk);
    rst_n = 1'b0;
    aresetn = 1'b0;
    quiet_inputs();
    repeat (16)
      @(negedge clk);
    axi_drive_point();
    rst_n = 1'b1;
    aresetn = 1'b1;
    restart_streams();
    repeat (6)
      @(negedge clk);
  endtask

  // Called at a falling edge: the pin is low for exactly cycles rising edges of its clock.
  task automatic pulse_core_reset(input int cycles);
    rst_n = 1'b0;
    core_fall_edge = cycle + 1;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
    core_rise_edge = cycle + 1;
  endtask

  task automatic pulse_axi_reset(input int aclk_cycles);
    aresetn = 1'b0;
    repeat (2 * aclk_cycles)
      @(negedge clk);
    aresetn = 1'b1;
  endtask

  task automatic pulse_both_resets(input int cycles);
    fork
      pulse_core_reset(cycles);
      pulse_axi_reset(cycles);
    join
  endtask

  task automatic check_reset_values_procedure(input string what);
    expect_register(ADDR_CONFIG, config_value(), what);
    expect_register(ADDR_CONTROL, 32'd0, what);
    expect_register(ADDR_STATUS, 32'd0, what);
    expect_register(ADDR_TOLERANCE, 32'd0, what);
    expect_register(ADDR_ITERATION_CAP, 32'd0, what);
    expect_register(ADDR_INBOUND_COUNT, 32'd0, what);
    expect_register(ADDR_ANGLE_GAIN, 32'd0, what);
    expect_register(ADDR_STEP_COUNT, 32'd0, what);
    expect_register(ADDR_ITERATIONS, 32'd0, what);
    expect_register(ADDR_MAX_DELTA, 32'd0, what);
    expect_register(ADDR_ITERATION_CYCLES, 32'd0, what);
    expect_register(ADDR_IRQ_MASK, 32'd0, what);
  endtask

  task automatic randomize_inputs(input int cycles, input bit streams, input bit axi_reads, input bit axi_writes);
    random_inputs = streams;
    if (streams || axi_writes) begin
      status_known = 1'b0;
      inbound_count_known = 1'b0;
    end
    repeat (cycles) begin
      @(negedge clk);
      if (streams) begin
        load_valid = 1'($urandom());
        load_last = 1'($urandom());
        load_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
      if (axi_reads) begin
        s_axi_arvalid = 1'($urandom());
        s_axi_araddr = 12'($urandom());
        s_axi_rready = 1'($urandom());
      end
      if (axi_writes) begin
        s_axi_awvalid = 1'($urandom());
        s_axi_awaddr = 12'($urandom());
        s_axi_wvalid = 1'($urandom());
        s_axi_wdata = $urandom();
        s_axi_wstrb = 4'($urandom());
        s_axi_bready = 1'($urandom());
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Case runs
  // ---------------------------------------------------------------------------------------------

  task automatic prepare_case(input string name);
    read_case(name);
    restart_streams();
    load_case(1'b1);
    write_case_registers();
  endtask

  task automatic run_steps(input int last_step, input bit use_irq);
    for (int step = 1; step <= last_step; step++) begin
      start_and_wait_step(step, use_irq);
      finish_step(step, 0, use_irq);
    end
  endtask

  task automatic run_case(input string name);
    prepare_case(name);
    run_steps(case_steps, 1'b1);
    check_case_end();
  endtask

  task automatic test_workload();
    watchdog_cycles = 300000;
    run_case("workload");
    report_iteration_cycles(1'b1);
  endtask

  // The partner offers every other iteration's inbound words early, as soon as the backward
  // pass sends its first boundary voltage, and the others within 8 cycles after the end word.
  // With +stall every port also sees gaps and back-pressure.
  task automatic test_exchange();
    watchdog_cycles = 300000;
    if ($test$plusargs("stall"))
      apply_stalls();
    read_case("exchange");
    if (case_inbound_count == 0)
      fail("case exchange does not set INBOUND_COUNT");
    if (inbound_words.size() == 0)
      fail("case exchange has no inbound words");
    restart_streams();
    load_case(1'b1);
    write_case_registers();
    partner_early = 1'b1;
    run_steps(case_steps, 1'b1);
    check_case_end();
    report_iteration_cycles(1'b0);
    $display("INFO case exchange: inbound words offered early for %0d cycles", early_offer_cycles);
    if (early_offer_cycles < 100)
      fail("the partner offered no inbound words during a backward pass");
  endtask

  // The first case of a list writes its registers ahead of the load and starts its first step
  // right after the last beat.
  task automatic test_cases(input string names[$]);
    logic [31:0] value;
    foreach (names[i]) begin
      if (i != 0) begin
        full_reset();
        read_config();
        run_case(names[i]);
      end else begin
        read_case(names[i]);
        restart_streams();
        write_case_registers();
        load_beats(0, case_load.size(), 1'b1, 1'b0);
        start_and_wait_step(1, 1'b1);
        reg_read(ADDR_STATUS, value);
        if (value[STATUS_LOAD_DONE] !== 1'b1 || value[STATUS_LOAD_ERROR] !== 1'b0)
          fail($sformatf("STATUS %h after a load followed at once by START", value));
        reg_write(ADDR_STATUS, 32'd1 << STATUS_LOAD_DONE);
        finish_step(1, 0, 1'b1);
        for (int step = 2; step <= case_steps; step++) begin
          start_and_wait_step(step, 1'b1);
          finish_step(step, 0, 1'b1);
        end
        check_case_end();
      end
    end
  endtask

  // Every step holds its results after the stop. The cases end on the cap, with saturation
  // and converged, and a cap step then follows the converged step without a reset, so that
  // CONVERGED must stay set until that step is done.
  task automatic test_limits();
    string names[$];
    watchdog_cycles = 400000;
    hold_results = 1'b1;
    names = '{"cap", "saturation", "boundary_saturate", "first_iteration"};
    test_cases(names);

    // cap step after a converged step
    read_case("cap");
    restart_streams();
    load_case(1'b1);
    write_case_registers();
    expect_register(ADDR_STATUS, 32'd1 << STATUS_CONVERGED, "STATUS after a converged step and a new load");
    result_limit = result_step_end[0];
    bnd_group_limit = groups_through_step(1);
    start_and_wait_step(1, 1'b1);
    finish_step(1, 1, 1'b1);

    test_writes_during_step();
  endtask

  // One step with TOLERANCE 0 in which the bench writes a register in the window after the
  // snapshot of iteration write_iteration. The window is held open by bnd_out_ready low under
  // that iteration's end word, or by the partner holding back its inbound words.
  task automatic write_during_step(input string what, input logic [15:0] cap, input logic [8:0] inbound_count,
                                   input int write_iteration, input bit hold_end_word, input logic [11:0] address,
                                   input logic [31:0] value, output logic [31:0] status, output logic [31:0] iterations);
    int waited;
    reg_write(ADDR_TOLERANCE, 32'd0);
    reg_write(ADDR_ITERATION_CAP, 32'(cap));
    reg_write(ADDR_INBOUND_COUNT, 32'(inbound_count));
    reg_write(ADDR_STATUS, STICKY_BITS);
    directed_inbound_words = int'(inbound_count);
    directed_stop_iteration = write_iteration;
    directed_hold_iteration = hold_end_word ? -1 : write_iteration;
    end_hold_iteration = hold_end_word ? write_iteration : -1;
    end_word_held = 1'b0;
    partner_held = 1'b0;
    reg_write(ADDR_CONTROL, 32'h1);

    waited = 0;
    while (!(hold_end_word ? end_word_held : partner_held) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (!(hold_end_word ? end_word_held : partner_held)) begin
      fail($sformatf("%s: iteration %0d never reached the write window", what, write_iteration));
    end else begin
      reg_write(address, value);
      if (hold_end_word && bnd_out_valid !== 1'b1)
        fail($sformatf("%s: the end word was withdrawn while bnd_out_ready was low", what));
      end_hold_iteration = -1;
      partner_start_edge = cycle + 1;
    end

    wait_status_bit(STATUS_STEP_DONE, 1'b1, 4000, what);
    repeat (8)
      @(negedge clk);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_ITERATIONS, iterations);
    $display("INFO %s: %0d iterations, last %s, STATUS %h", what, iterations, end_word_text(step_last_end_word), status);
    if (results_in_step != 0)
      fail($sformatf("%s: %0d result words after the last result_last", what, results_in_step));
    reg_write(ADDR_STATUS, STICKY_BITS);
  endtask

  task automatic expect_step_end(input string what, input logic [31:0] status, input logic [31:0] iterations,
                                 input int expected_iterations, input logic [63:0] end_word);
    bit cap_end;
    cap_end = end_word[1] && !end_word[0];
    if (iterations !== 32'(expected_iterations))
      fail($sformatf("%s: ITERATIONS reads %0d, expected %0d", what, iterations, expected_iterations));
    if (status[STATUS_CAP_END] !== cap_end)
      fail($sformatf("%s: STATUS %h, CAP_END %0b although the last %s", what, status, status[STATUS_CAP_END],
                     end_word_text(end_word)));
    if (status[STATUS_EXCHANGE_ERROR] !== 1'b0)
      fail($sformatf("%s: STATUS %h, EXCHANGE_ERROR set although the partner sent as many words as the iteration took",
                     what, status));
  endtask

  // Writes of ITERATION_CAP and INBOUND_COUNT during a step. Where the write falls in its
  // iteration is free, but the end word's cap flag, the stop, CAP_END, the inbound branch and
  // the inbound word count of one iteration must all agree. The streams of these steps are
  // checked for that alone, since no case file holds them.
  task automatic test_writes_during_step();
    logic [31:0] status;
    logic [31:0] iterations;
    string       what;

    restart_streams();
    streams_from_model = 1'b0;

    // ITERATION_CAP 2 raised to 9 with the cap-reached end word of iteration 2 waiting
    what = "ITERATION_CAP 2 written to 9 under the end word of iteration 2";
    write_during_step(what, 16'd2, 9'd0, 2, 1'b1, ADDR_ITERATION_CAP, 32'd9, status, iterations);
    if (end_word_at_hold[1] !== 1'b1)
      fail($sformatf("%s: the held %s shows no cap reached", what, end_word_text(end_word_at_hold)));
    expect_step_end(what, status, iterations, 2, step_last_end_word);

    // ITERATION_CAP 9 lowered to 2 in the same window, so iteration 3 takes the cap
    what = "ITERATION_CAP 9 written to 2 under the end word of iteration 2";
    write_during_step(what, 16'd9, 9'd0, 2, 1'b1, ADDR_ITERATION_CAP, 32'd2, status, iterations);
    if (end_word_at_hold[1] !== 1'b0)
      fail($sformatf("%s: the held %s shows cap reached", what, end_word_text(end_word_at_hold)));
    expect_step_end(what, status, iterations, 3, step_last_end_word);

    // the same writes with INBOUND_COUNT 3, while the partner holds back iteration 2's words
    what = "ITERATION_CAP 2 written to 9 while the partner holds back iteration 2";
    write_during_step(what, 16'd2, 9'd3, 2, 1'b0, ADDR_ITERATION_CAP, 32'd9, status, iterations);
    if (step_last_end_word[1] !== 1'b1)
      fail($sformatf("%s: the last %s shows no cap reached", what, end_word_text(step_last_end_word)));
    expect_step_end(what, status, iterations, 2, step_last_end_word);

    what = "ITERATION_CAP 9 written to 2 while the partner holds back iteration 2";
    write_during_step(what, 16'd9, 9'd3, 2, 1'b0, ADDR_ITERATION_CAP, 32'd2, status, iterations);
    if (step_last_end_word[1] !== 1'b0)
      fail($sformatf("%s: the last %s shows cap reached", what, end_word_text(step_last_end_word)));
    expect_step_end(what, status, iterations, 2, step_last_end_word);

    // INBOUND_COUNT 3 written to 0 in the inbound phase of iteration 1
    what = "INBOUND_COUNT 3 written to 0 while the partner holds back iteration 1";
    write_during_step(what, 16'd9, 9'd3, 1, 1'b0, ADDR_INBOUND_COUNT, 32'd0, status, iterations);
    expect_step_end(what, status, iterations, 1, step_last_end_word);

    streams_from_model = 1'b1;
    directed_inbound_words = 0;
    directed_hold_iteration = -1;
  endtask

  // The last backward row has a generator, and the partner holds each inbound end word back
  // until END_WORD_SPACING cycles after the handshake of the last data word. Every step's
  // first result word must follow the last inbound end word by exactly 3,477 cycles, and
  // ITERATION_CYCLES must give the last iteration's length from the decisions, 4 cycles after
  // each inbound end word. On this case a spacing of 7 is the least that puts every decision
  // at 4 cycles, so 16 leaves room for adds that wait on a busy port.
  localparam int END_WORD_SPACING = 16;

  task automatic test_root_generator();
    logic [31:0] value;
    full_reset();
    read_config();
    prepare_case("root_generator");
    if (case_inbound_count == 0)
      fail("case root_generator does not set INBOUND_COUNT");
    end_word_spacing = END_WORD_SPACING;
    timed_steps = 0;
    for (int step = 1; step <= case_steps; step++) begin
      start_and_wait_step(step, 1'b1);
      finish_step(step, 0, 1'b1);
      reg_read(ADDR_ITERATION_CYCLES, value);
      $display("INFO step %0d of case root_generator: ITERATION_CYCLES reads %0d", step, value);
      if (timed_iteration_cycles < 0)
        fail($sformatf("step %0d of case root_generator: no two inbound end words to time ITERATION_CYCLES from", step));
      else if (value !== 32'(timed_iteration_cycles))
        fail($sformatf("step %0d of case root_generator: ITERATION_CYCLES reads %0d, expected %0d from the last two inbound end words",
                       step, value, timed_iteration_cycles));
      timed_iteration_cycles = -1;
    end
    check_case_end();
    end_word_spacing = 0;
    if (timed_steps != case_steps)
      fail($sformatf("case root_generator: %0d of %0d steps timed from the inbound end word", timed_steps, case_steps));
  endtask

  task automatic apply_stalls();
    load_gap_percent = 30;
    result_random_ready = 1'b1;
    bnd_random_ready = 1'b1;
    axi_stall = 1'b1;
    partner_gap_percent = 30;
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 400000;
    apply_stalls();
    run_case("workload");
    report_iteration_cycles(1'b0);
  endtask

  // Two lanes only: lane 1 turns to its backward pass and closes slot 254 again while lane 0
  // still reads slot 254's forward result, 64 times, for its forward row 127.
  task automatic test_pass_turn();
    watchdog_cycles = 100000;
    if (lanes != 2)
      fail($sformatf("test pass_turn needs a two-lane build, CONFIG gives LANES = %0d", lanes));
    else
      run_case("pass_turn");
  endtask

  // Core reset alone during a load burst, a solve and result streaming, then the workload, then
  // resets across a boundary row's backward close.
  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    int          slverr_count;
    int          waited;

    watchdog_cycles = 400000;
    read_case("workload");
    restart_streams();
    slverr_count = 0;
    reg_write(ADDR_TOLERANCE, 32'h00123456);
    reg_write(ADDR_ANGLE_GAIN, 32'h00654321);

    // during a load burst, with a read accepted just before the reset
    fork
      load_beats(0, case_load.size(), 1'b1, 1'b0);
      begin
        wait (load_taken >= 600);
        read_address_taken = 1'b0;
        fork
          axi_read_raw(ADDR_TOLERANCE, 1'b0, data, response, dropped);
          begin
            wait (read_address_taken);
            @(negedge clk);
            rst_n = 1'b0;
          end
        join
        if (dropped)
          fail("a read accepted before the core reset was dropped");
        else if (response === RESP_SLVERR) begin
          slverr_count++;
          if (data !== 32'd0)
            fail($sformatf("read cut off by the core reset returns %h with SLVERR, expected 0", data));
        end else if (response !== RESP_OKAY || data !== 32'h00123456)
          fail($sformatf("read cut off by the core reset: response %b data %h, expected SLVERR with 0 or OKAY with 00123456",
                         response, data));
        // an access presented during the reset is held off and completes afterwards
        repeat (4)
          @(negedge clk);
        fork
          begin
            axi_read_raw(ADDR_CONFIG, 1'b0, data, response, dropped);
            if (dropped || response !== RESP_OKAY || data !== config_value())
              fail($sformatf("CONFIG read held off by the core reset: response %b data %h", response, data));
            if (rst_n !== 1'b1)
              fail("a register read completed while rst_n was low");
          end
          begin
            repeat (30)
              @(negedge clk);
            load_abort = 1'b1;
            restart_streams();
            axi_drive_point();
            rst_n = 1'b1;
          end
        join
      end
    join
    if (slverr_count != 0)
      $display("INFO core reset during a load: the accepted read was answered with SLVERR");
    else
      $display("INFO core reset during a load: the accepted read was answered before the reset");

    // an access in the first cycle after the reset: a load beat at once, then a read
    axi_drive_point();
    pulse_core_reset(24);
    fork
      load_beats(0, case_load.size() - 1, 1'b0, 1'b1);
      begin
        axi_read_raw(ADDR_STATUS, 1'b1, data, response, dropped);
        if (dropped || response !== RESP_OKAY || data !== 32'd0)
          fail($sformatf("STATUS read in the first aclk cycle after the core reset: response %b data %h", response, data));
      end
    join
    load_beats(case_load.size() - 1, 1, 1'b1, 1'b0);
    wait_status_bit(STATUS_LOAD_DONE, 1'b1, 8, "LOAD_DONE after the reload");
    expect_register(ADDR_TOLERANCE, 32'd0, "TOLERANCE after the core reset");
    expect_register(ADDR_ANGLE_GAIN, 32'd0, "ANGLE_GAIN after the core reset");
    reg_write(ADDR_STATUS, 32'hFFFFFFFF);

    // during a solve, once the second iteration has sent its first boundary word
    write_case_registers();
    reg_write(ADDR_CONTROL, 32'h3);
    waited = 0;
    while (!(bnd_group_index >= 1 && bnd_current.size() >= 1) && waited < 6000) begin
      @(negedge clk);
      waited++;
    end
    if (bnd_group_index < 1)
      fail("workload sent no end-of-iteration word within 6000 cycles");
    @(negedge clk);
    pulse_core_reset(20);
    result_silent = 1'b1;
    bnd_silent = 1'b1;
    repeat (2000)
      @(negedge clk);
    check_reset_values("after a core reset during a solve");
    result_silent = 1'b0;
    bnd_silent = 1'b0;
    restart_streams();

    // during result streaming
    load_case(1'b0);
    write_case_registers();
    reg_write(ADDR_CONTROL, 32'h1);
    waited = 0;
    while (result_index < 100 && waited < step_timeout(1)) begin
      @(negedge clk);
      waited++;
    end
    if (result_index < 100)
      fail("workload streamed no results within the step time-out");
    @(negedge clk);
    pulse_core_reset(12);
    result_silent = 1'b1;
    bnd_silent = 1'b1;
    repeat (600)
      @(negedge clk);
    check_reset_values("after a core reset during result streaming");
    result_silent = 1'b0;
    bnd_silent = 1'b0;
    restart_streams();

    // the workload after the resets
    load_case(1'b1);
    write_case_registers();
    run_steps(case_steps, 1'b1);
    check_case_end();

    // across a boundary row's backward close
    close_reset_trials();
  endtask

  // The bench cannot see a backward close, so a reference iteration gives the handshake of its
  // first outbound data word, counted from the START write, and the trials start the reset in
  // every cycle of a window around it. In the workload that word is taken 8 cycles after its
  // row closes, and the next row closes 2 cycles before it is taken. A close held over a reset
  // would reach the port only when it follows a boundary row's close, so the window covers both
  // closes with room on either side.
  localparam int CLOSE_WINDOW_BEFORE = 16;
  localparam int CLOSE_WINDOW_AFTER  = 1;

  // The pin rises at an aclk drive point. START is taken at an aclk edge and the next-injection
  // pipeline steps on a two-cycle phase that runs from the reset, so the iteration repeats its
  // timing only with a fixed release phase. Called at a falling edge.
  task automatic pulse_core_reset_aligned();
    pulse_core_reset(aclk === 1'b0 ? 4 : 5);
  endtask

  // registers again, then START, with no outbound word allowed before it
  task automatic start_close_trial(input string name, output longint unsigned start_edge);
    result_silent = 1'b1;
    bnd_silent = 1'b1;
    trial_name = name;
    trial_quiet = 1'b1;
    write_case_registers();
    result_silent = 1'b0;
    bnd_silent = 1'b0;
    restart_streams();
    reg_write(ADDR_CONTROL, 32'h1);
    start_edge = write_accept_edge;
    trial_quiet = 1'b0;
  endtask

  task automatic close_reset_trials();
    longint unsigned start_edge;
    longint unsigned reference_offset[$];
    logic [7:0]      reference_slot[$];
    longint unsigned target;
    longint unsigned fall;
    longint unsigned offset;
    int              trials;
    int              waited;
    bit              found;
    string           name;

    // reference iteration up to its first outbound data word
    @(negedge clk);
    pulse_core_reset_aligned();
    start_close_trial("core reset before the reference iteration", start_edge);
    waited = 0;
    while (outbound_edge.size() == 0 && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (outbound_edge.size() == 0) begin
      fail("reference iteration for the reset trials: no outbound data word within 4000 cycles of START");
      return;
    end
    target = outbound_edge[0] - start_edge;
    fall = target + 64'(CLOSE_WINDOW_AFTER + 1);
    while (cycle + 1 < start_edge + fall)
      @(negedge clk);
    pulse_core_reset_aligned();
    for (int i = 0; i < outbound_edge.size(); i++) begin
      reference_offset.push_back(outbound_edge[i] - start_edge);
      reference_slot.push_back(outbound_slot[i]);
    end
    trials = CLOSE_WINDOW_BEFORE + CLOSE_WINDOW_AFTER + 1;
    $display("INFO reset trials: first outbound data word (slot %h) at START + %0d, %0d trials from START + %0d",
             reference_slot[0], target, trials, target - 64'(CLOSE_WINDOW_BEFORE));
    name = $sformatf("reference iteration's reset (rst_n fell at START + %0d)", fall);

    for (int trial = 1; trial <= trials; trial++) begin
      fall = target - 64'(CLOSE_WINDOW_BEFORE) + 64'(trial - 1);
      start_close_trial(name, start_edge);
      while (cycle + 1 < start_edge + fall)
        @(negedge clk);
      pulse_core_reset_aligned();
      name = $sformatf("reset trial %0d of %0d (rst_n fell at START + %0d)", trial, trials, fall);

      // Words taken before the pin fell must repeat the reference, else the window is off. A
      // word at the three edges up to the reset edge may or may not have been taken.
      for (int i = 0; i < outbound_edge.size(); i++) begin
        offset = outbound_edge[i] - start_edge;
        found = 1'b0;
        foreach (reference_offset[j])
          if (reference_offset[j] == offset && reference_slot[j] == outbound_slot[i])
            found = 1'b1;
        if (!found)
          fail($sformatf("%s: outbound data word of slot %h at START + %0d, not in the reference iteration",
                         name, outbound_slot[i], offset));
      end
      foreach (reference_offset[j]) begin
        found = 1'b0;
        for (int i = 0; i < outbound_edge.size(); i++)
          if (outbound_edge[i] - start_edge == reference_offset[j])
            found = 1'b1;
        if (reference_offset[j] < fall && !found)
          fail($sformatf("%s: no outbound data word at START + %0d as in the reference iteration", name,
                         reference_offset[j]));
      end
    end

    // quiet after the last trial
    result_silent = 1'b1;
    bnd_silent = 1'b1;
    trial_name = name;
    trial_quiet = 1'b1;
    write_case_registers();
    trial_quiet = 1'b0;
    result_silent = 1'b0;
    bnd_silent = 1'b0;
    restart_streams();
  endtask

  logic [31:0]  register_snapshot[REGISTER_WORDS];
  int           withdrawn_count;
  int           accepted_count;

  // AXI reset alone during a solve, during a read and a write, and during result streaming,
  // then accesses withdrawn at an AXI reset.
  task automatic test_axi_reset();
    logic [31:0] data;
    logic [31:0] tolerance;
    logic [1:0]  response;
    bit          dropped;
    bit          reached;

    watchdog_cycles = 300000;
    prepare_case("workload");
    if (case_steps < 2)
      fail("the AXI reset test needs a case with two steps");
    tolerance = 32'd0;
    for (int i = 0; i < case_register_address.size(); i++)
      if (case_register_address[i] == ADDR_TOLERANCE)
        tolerance = case_register_value[i] & 32'h00FFFFFF;

    // step 1: a read cut off by the reset, then a read in the first aclk cycle after it
    reg_write(ADDR_CONTROL, 32'h3);
    repeat (300)
      @(negedge clk);
    read_address_taken = 1'b0;
    fork
      axi_read_raw(ADDR_STATUS, 1'b0, data, response, dropped);
      begin
        wait (read_address_taken);
        @(negedge clk);
        pulse_axi_reset(10);
      end
    join
    if (!dropped)
      $display("INFO the STATUS read completed before the AXI reset");
    if (aclk !== 1'b0)
      @(negedge clk);
    axi_read_raw(ADDR_TOLERANCE, 1'b1, data, response, dropped);
    if (dropped || response !== RESP_OKAY || data !== tolerance)
      fail($sformatf("TOLERANCE read in the first aclk cycle after the AXI reset: response %b data %h, expected OKAY %h",
                     response, data, tolerance));

    // a write of the same value cut off by the reset, then a write in the first aclk cycle after it
    repeat (200)
      @(negedge clk);
    write_request_taken = 1'b0;
    fork
      axi_write_raw(ADDR_TOLERANCE, tolerance, 4'hF, 0, 0, 1'b0, response, dropped);
      begin
        wait (write_request_taken);
        pulse_axi_reset(6);
      end
    join
    if (aclk !== 1'b0)
      @(negedge clk);
    axi_write_raw(ADDR_TOLERANCE, tolerance, 4'hF, 0, 0, 1'b1, response, dropped);
    if (dropped || response !== RESP_OKAY)
      fail($sformatf("write in the first aclk cycle after the AXI reset: response %b", response));
    expect_register(ADDR_TOLERANCE, tolerance, "TOLERANCE after AXI resets");
    expect_register(ADDR_CONTROL, 32'h2, "CONTROL keeps IRQ_ENABLE over an AXI reset");

    wait_irq(1'b1, step_timeout(1) / 2, reached);
    if (!reached)
      fail("step 1 does not finish after the AXI resets");
    finish_step(1, 0, 1'b1);

    // step 2: an AXI reset during result streaming, and one while irq is high
    reg_write(ADDR_CONTROL, 32'h3);
    wait (result_index >= result_step_end[0] + 40);
    @(negedge clk);
    pulse_axi_reset(8);
    wait_irq(1'b1, step_timeout(2) / 2, reached);
    if (!reached)
      fail("step 2 does not finish after the AXI reset");
    repeat (20)
      @(negedge clk);
    if (irq !== 1'b1)
      fail("irq does not stay high while STEP_DONE and IRQ_ENABLE are set");
    pulse_axi_reset(6);
    wait_irq(1'b1, 8, reached);
    if (!reached)
      fail("irq does not return after the AXI reset although STEP_DONE and IRQ_ENABLE are set");
    finish_step(2, 0, 1'b1);
    for (int step = 3; step <= case_steps; step++) begin
      start_and_wait_step(step, 1'b1);
      finish_step(step, 0, 1'b1);
    end
    check_case_end();

    // accesses withdrawn at an AXI reset, with the pin falling in each clk cycle around the
    // first aclk edges of the access
    withdrawn_count = 0;
    accepted_count = 0;
    reg_write(ADDR_TOLERANCE, 32'h00000111);
    snapshot_registers();
    for (int synchronous = 1; synchronous >= 0; synchronous--) begin
      for (int delay = 0; delay <= 5; delay++) begin
        withdrawn_access_trial(1'b1, ADDR_TOLERANCE, 32'h00000222, 32'h00000222, synchronous[0], delay);
        withdrawn_access_trial(1'b1, ADDR_CONTROL, 32'h00000001, 32'h00000000, synchronous[0], delay);
        withdrawn_access_trial(1'b0, ADDR_STATUS, 32'd0, 32'd0, synchronous[0], delay);
      end
    end
    $display("INFO accesses at an AXI reset: %0d withdrawn before a handshake, %0d taken", withdrawn_count, accepted_count);
    if (withdrawn_count == 0)
      fail("no access was withdrawn before its handshake at any point of the AXI reset");

    // ordinary accesses afterwards
    reg_write(ADDR_TOLERANCE, 32'h00000333);
    expect_register(ADDR_TOLERANCE, 32'h00000333, "TOLERANCE written after the withdrawn accesses");
    reg_write(ADDR_CONTROL, 32'h2);
    expect_register(ADDR_CONTROL, 32'h2, "CONTROL written after the withdrawn accesses");
  endtask

  // An access presented just before an aclk edge and withdrawn at an AXI reset whose pin falls
  // delay clk cycles later. A master with a synchronous reset drops its valids after the first
  // aclk edge that samples aresetn low, another master as aresetn falls. Address and data
  // stay on the pins. A response may come only for an access whose handshake took place.
  task automatic withdrawn_access(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                                  input bit synchronous, input int delay, input string what, output bit handshake);
    bit address_fire;
    bit data_fire;
    bit address_taken;
    bit data_taken;
    bit sampled_low;
    int n;

    axi_drive_point();
    if (is_write) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    address_fire = 1'b0;
    data_fire = 1'b0;
    address_taken = 1'b0;
    data_taken = !is_write;
    sampled_low = 1'b0;
    n = 0;
    forever begin
      if (n == delay) begin
        aresetn = 1'b0;
        if (!synchronous) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_arvalid = 1'b0;
        end
      end
      if (n == delay + 8)
        aresetn = 1'b1;
      if (aclk === 1'b0) begin
        if (sampled_low) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_arvalid = 1'b0;
        end
        if (address_fire) begin
          s_axi_awvalid = 1'b0;
          s_axi_arvalid = 1'b0;
        end
        if (data_fire)
          s_axi_wvalid = 1'b0;
        if (is_write && s_axi_bvalid === 1'b1 && !(address_taken && data_taken))
          fail($sformatf("%s: write response without a handshake", what));
        if (!is_write && s_axi_rvalid === 1'b1 && !address_taken)
          fail($sformatf("%s: read response without a handshake", what));
        if (n > delay + 8)
          break;
        if (is_write) begin
          address_fire = s_axi_awvalid && (s_axi_awready === 1'b1);
          data_fire = s_axi_wvalid && (s_axi_wready === 1'b1);
        end else begin
          address_fire = s_axi_arvalid && (s_axi_arready === 1'b1);
        end
        address_taken = address_taken || address_fire;
        data_taken = data_taken || data_fire;
        sampled_low = sampled_low || !aresetn;
      end
      @(negedge clk);
      n++;
    end
    handshake = address_taken && data_taken;
  endtask

  task automatic snapshot_registers();
    for (int i = 0; i < REGISTER_WORDS; i++)
      reg_read(12'(4 * i), register_snapshot[i]);
  endtask

  // Every register must read as before, unless the handshake took place, and no step may
  // start. The first access after the reset is presented in its first aclk cycle.
  task automatic withdrawn_access_trial(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                                        input logic [31:0] written_value, input bit synchronous, input int delay);
    logic [31:0] value;
    logic [1:0]  response;
    bit          dropped;
    bit          handshake;
    bit          start;
    bit          started;
    string       what;

    if (is_write)
      what = $sformatf("write of %h to %h", data, address);
    else
      what = $sformatf("read of %h", address);
    if (synchronous)
      what = $sformatf("%s withdrawn at an AXI reset %0d clk cycles in, master with a synchronous reset", what, delay);
    else
      what = $sformatf("%s withdrawn at an AXI reset %0d clk cycles in, master with an asynchronous reset", what, delay);
    start = is_write && address == ADDR_CONTROL && data[0];
    withdrawn_access(is_write, address, data, synchronous, delay, what, handshake);
    axi_read_raw(ADDR_CONFIG, 1'b1, value, response, dropped);
    if (dropped || response !== RESP_OKAY || value !== config_value())
      fail($sformatf("%s: CONFIG read in the first aclk cycle after the reset gives response %b data %h", what, response, value));
    if (handshake)
      accepted_count++;
    else
      withdrawn_count++;

    // no step
    reg_read(ADDR_STATUS, value);
    started = value[STATUS_BUSY] !== 1'b0 || load_ready !== 1'b1;
    if (started && !(handshake && start))
      fail($sformatf("%s: a step started (STATUS %h, load_ready %b)", what, value, load_ready));

    if (!started && value !== register_snapshot[ADDR_STATUS / 4])
      fail($sformatf("%s: register %h reads %h, %h before", what, ADDR_STATUS, value, register_snapshot[ADDR_STATUS / 4]));

    // the other registers, of which a started step changes ITERATIONS
    for (int i = 0; i < REGISTER_WORDS; i++) begin
      if (12'(4 * i) == ADDR_STATUS)
        continue;
      reg_read(12'(4 * i), value);
      if (value === register_snapshot[i])
        continue;
      if (handshake && 12'(4 * i) == address && value === written_value)
        continue;
      if (started && 12'(4 * i) == ADDR_ITERATIONS)
        continue;
      fail($sformatf("%s: register %h reads %h, %h before", what, 12'(4 * i), value, register_snapshot[i]));
    end

    // A started step is cut off by a core reset before it sends a word.
    if (started) begin
      @(negedge clk);
      pulse_core_reset(8);
      repeat (8)
        @(negedge clk);
      restart_streams();
      reg_write(ADDR_TOLERANCE, 32'h00000111);
      reg_write(ADDR_CONTROL, 32'h2);
      snapshot_registers();
    end else if (is_write) begin
      reg_write(address, register_snapshot[address / 4]);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Minimum reset lengths
  // ---------------------------------------------------------------------------------------------

  localparam int KIND_CORE = 0;
  localparam int KIND_AXI  = 1;
  localparam int KIND_BOTH = 2;

  task automatic program_nonzero_registers(input logic [31:0] tolerance);
    reg_write(ADDR_TOLERANCE, tolerance);
    reg_write(ADDR_ITERATION_CAP, 32'h0000_0ABC);
    reg_write(ADDR_INBOUND_COUNT, 32'h0000_0123);
    reg_write(ADDR_ANGLE_GAIN, 32'h0012_3457);
    reg_write(ADDR_IRQ_MASK, 32'h0000_00B6);
    reg_write(ADDR_CONTROL, 32'h2);
  endtask

  task automatic check_programmed_registers(input logic [31:0] tolerance_a, input logic [31:0] tolerance_b, input string what);
    logic [31:0] value;
    reg_read(ADDR_TOLERANCE, value);
    if (value !== tolerance_a && value !== tolerance_b)
      fail($sformatf("%s: TOLERANCE reads %h, expected %h or %h", what, value, tolerance_a, tolerance_b));
    expect_register(ADDR_ITERATION_CAP, 32'h0000_0ABC, what);
    expect_register(ADDR_INBOUND_COUNT, 32'h0000_0123, what);
    expect_register(ADDR_ANGLE_GAIN, 32'h0012_3457, what);
    expect_register(ADDR_IRQ_MASK, 32'h0000_00B6, what);
    expect_register(ADDR_CONTROL, 32'h2, what);
    expect_register(ADDR_CONFIG, config_value(), what);
    expect_register(ADDR_STATUS, 32'd0, what);
  endtask

  // One register access with a minimum-length reset asserted delay clk cycles after the
  // access is first presented. The access must complete or, with the AXI side reset, be
  // dropped, and the registers must read as after a full reset of the domains that were reset.
  int  outcome_slverr;
  int  outcome_before;
  int  outcome_held_off;
  int  outcome_dropped;

  task automatic reset_during_access(input int kind, input bit is_write, input int delay);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    string       what;
    string       kind_name;
    string       access_name;
    longint unsigned accept_edge;
    bit          held_off;

    old_value = 32'h00A50000 | 32'(delay);
    new_value = 32'h005A0000 | 32'(delay);
    kind_name = "both";
    if (kind == KIND_CORE)
      kind_name = "core";
    else if (kind == KIND_AXI)
      kind_name = "AXI";
    access_name = is_write ? "write" : "read";
    what = $sformatf("%s reset %0d cycles into a %s", kind_name, delay, access_name);
    program_nonzero_registers(old_value);
    axi_drive_point();
    fork
      begin
        if (is_write)
          axi_write_raw(ADDR_TOLERANCE, new_value, 4'hF, 0, 0, 1'b1, response, dropped);
        else
          axi_read_raw(ADDR_TOLERANCE, 1'b1, data, response, dropped);
      end
      begin
        repeat (delay)
          @(negedge clk);
        if (kind == KIND_CORE)
          pulse_core_reset(4);
        else if (kind == KIND_AXI)
          pulse_axi_reset(4);
        else
          pulse_both_resets(4);
      end
    join

    // An access taken at an edge with the pin high again was held off and is served as usual.
    // One taken earlier completes before the reset takes effect (old value), or with SLVERR.
    accept_edge = is_write ? write_accept_edge : read_accept_edge;
    held_off = kind != KIND_AXI && accept_edge != 0 && accept_edge >= core_rise_edge;
    if (kind == KIND_CORE && dropped)
      fail($sformatf("%s: the access was lost", what));
    if (dropped)
      outcome_dropped++;
    else if (response === RESP_SLVERR)
      outcome_slverr++;
    else if (held_off)
      outcome_held_off++;
    else
      outcome_before++;
    if (!dropped) begin
      if (response === RESP_SLVERR) begin
        if (kind == KIND_AXI || held_off)
          fail($sformatf("%s: SLVERR for an access taken at edge %0d, the core pin rose before edge %0d", what, accept_edge, core_rise_edge));
        if (!is_write && data !== 32'd0)
          fail($sformatf("%s: SLVERR read returns %h, expected 0", what, data));
      end else if (response === RESP_OKAY) begin
        if (!is_write && held_off && data !== 32'd0)
          fail($sformatf("%s: read held off over the reset returns %h, expected the reset value 0", what, data));
        else if (!is_write && !held_off && data !== old_value)
          fail($sformatf("%s: read returns %h, expected %h", what, data, old_value));
        else if (kind != KIND_AXI && !held_off && accept_edge >= core_fall_edge + 2)
          fail($sformatf("%s: OKAY for an access taken at edge %0d, after the core reset took effect", what, accept_edge));
      end else begin
        fail($sformatf("%s: response %b", what, response));
      end
    end

    // first access after the reset ends, at the first aclk drive point
    if (aclk !== 1'b0)
      @(negedge clk);
    axi_read_raw(ADDR_CONFIG, 1'b1, data, response, dropped);
    if (dropped || response !== RESP_OKAY || data !== config_value())
      fail($sformatf("%s: first CONFIG read after the reset gives response %b data %h", what, response, data));

    if (kind == KIND_AXI) begin
      check_programmed_registers(old_value, is_write ? new_value : old_value, what);
    end else begin
      if (is_write && held_off) begin
        expect_register(ADDR_TOLERANCE, new_value, {what, ", write held off over the reset"});
        reg_write(ADDR_TOLERANCE, 32'd0);
      end
      check_reset_values(what);
    end
  endtask

  task automatic measure_access(input bit is_write, output int cycles);
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    longint unsigned start;
    if (!is_write)
      reg_write(ADDR_TOLERANCE, 32'h1);
    axi_drive_point();
    start = cycle;
    if (is_write)
      axi_write_raw(ADDR_TOLERANCE, 32'h1, 4'hF, 0, 0, 1'b1, response, dropped);
    else
      axi_read_raw(ADDR_TOLERANCE, 1'b1, data, response, dropped);
    cycles = int'(cycle - start) + 1;
    if (dropped || response !== RESP_OKAY)
      fail($sformatf("undisturbed access to TOLERANCE: response %b", response));
    else if (!is_write && data !== 32'h1)
      fail($sformatf("undisturbed read of TOLERANCE returns %h, expected 1", data));
  endtask

  task automatic test_reset_min();
    int length;
    string small_case;

    watchdog_cycles = 200000;
    // random start: both pins high, random stimulus, then both resets at their minimum
    rst_n = 1'b1;
    aresetn = 1'b1;
    randomize_inputs(40, 1'b1, 1'b1, 1'b1);
    @(negedge clk);
    random_inputs = 1'b0;
    quiet_inputs();
    restart_streams();
    pulse_both_resets(4);
    repeat (2)
      @(negedge clk);
    read_config();
    check_reset_values("both resets at minimum length from a random start");

    // core reset alone from random stream traffic
    program_nonzero_registers(32'h00ABCDEF);
    randomize_inputs(30, 1'b1, 1'b0, 1'b0);
    @(negedge clk);
    random_inputs = 1'b0;
    quiet_inputs();
    restart_streams();
    pulse_core_reset(4);
    repeat (2)
      @(negedge clk);
    check_reset_values("core reset at minimum length from random stream traffic");

    // AXI reset alone from random reads
    program_nonzero_registers(32'h00ABCDEF);
    axi_untracked = 1'b1;
    randomize_inputs(30, 1'b0, 1'b1, 1'b0);
    @(negedge clk);
    quiet_inputs();
    pulse_axi_reset(4);
    axi_untracked = 1'b0;
    repeat (2)
      @(negedge clk);
    check_programmed_registers(32'h00ABCDEF, 32'h00ABCDEF, "AXI reset at minimum length from random reads");

    // every clk cycle of a register read and of a register write
    outcome_slverr = 0;
    outcome_before = 0;
    outcome_held_off = 0;
    outcome_dropped = 0;
    for (int is_write = 0; is_write < 2; is_write++) begin
      measure_access(is_write[0], length);
      if (is_write) $display("INFO a register write takes %0d clk cycles", length); else $display("INFO a register read takes %0d clk cycles", length);
      for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++)
        for (int delay = 0; delay <= length + 1; delay++)
          reset_during_access(kind, is_write[0], delay);
    end
    $display("INFO resets during accesses: %0d completed before the reset, %0d with SLVERR, %0d held off, %0d dropped",
             outcome_before, outcome_slverr, outcome_held_off, outcome_dropped);
    if (outcome_slverr == 0)
      fail("no access accepted before a core reset completed with SLVERR at any assertion point");
    if (outcome_held_off == 0)
      fail("no access was held off over a core reset at any assertion point");

    // a short load and step
    full_reset();
    if (!$value$plusargs("case=%s", small_case))
      small_case = "header_level";
    read_case(small_case);
    restart_streams();
    load_case(1'b1);
    write_case_registers();
    result_limit = result_step_end[0];
    bnd_group_limit = groups_through_step(1);
    start_and_wait_step(1, 1'b1);
    finish_step(1, 0, 1'b1);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------------------------

  task automatic check_masks(input logic [11:0] address, input logic [31:0] mask, input string name);
    reg_write(address, 32'hFFFFFFFF);
    expect_register(address, mask, {name, " written with all ones"});
    reg_write(address, 32'hA5A5A5A5);
    expect_register(address, 32'hA5A5A5A5 & mask, {name, " written with A5A5A5A5"});
    reg_write(address, 32'h0);
    expect_register(address, 32'h0, {name, " written with 0"});
  endtask

  task automatic check_read_only(input logic [11:0] address, input logic [31:0] value, input string name);
    reg_write(address, 32'hFFFFFFFF);
    expect_register(address, value, {name, " is read-only"});
    reg_write(address, 32'h0);
    expect_register(address, value, {name, " is read-only"});
  endtask

  task automatic write_and_read_together(input logic [11:0] address, input logic [31:0] data, input logic [31:0] expected_value);
    logic [31:0] value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_dropped;
    bit          read_dropped;
    axi_drive_point();
    fork
      axi_write_raw(address, data, 4'hF, 0, 0, 1'b1, write_response, write_dropped);
      axi_read_raw(address, 1'b1, value, read_response, read_dropped);
    join
    if (write_dropped || read_dropped || write_response !== RESP_OKAY || read_response !== RESP_OKAY)
      fail($sformatf("write and read of %h together: responses %b and %b", address, write_response, read_response));
    else if (value !== expected_value)
      fail($sformatf("write and read of %h together: read returns %h, expected the new value %h", address, value, expected_value));
  endtask

  // A write address whose data comes late does not block a read presented with it.
  task automatic write_address_then_read();
    logic [31:0] value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_dropped;
    bit          read_dropped;
    reg_write(ADDR_ANGLE_GAIN, 32'h00000321);
    axi_drive_point();
    fork
      axi_write_raw(ADDR_ANGLE_GAIN, 32'h00000654, 4'hF, 0, 24, 1'b1, write_response, write_dropped);
      axi_read_raw(ADDR_ANGLE_GAIN, 1'b1, value, read_response, read_dropped);
    join
    if (write_dropped || read_dropped || write_response !== RESP_OKAY || read_response !== RESP_OKAY)
      fail($sformatf("write address without data and a read: responses %b and %b", write_response, read_response));
    else if (read_done_edge >= write_done_edge || value !== 32'h00000321)
      fail($sformatf("write address without data and a read: the read returns %h after the write", value));
    expect_register(ADDR_ANGLE_GAIN, 32'h00000654, "ANGLE_GAIN after a write with late data");
  endtask

  task automatic expect_irq(input bit level, input string what);
    bit reached;
    wait_irq(level, 6, reached);
    if (!reached)
      fail($sformatf("irq is not %0b %s", level, what));
  endtask

  task automatic test_registers();
    logic [31:0]  value;
    logic [1:0]   response;
    bit           dropped;
    logic [127:0] beat;
    string        small_case;
    logic [11:0]  unmapped[8];

    watchdog_cycles = 200000;
    unmapped[0] = 12'h034;
    unmapped[1] = 12'h030;
    unmapped[2] = 12'h040;
    unmapped[3] = 12'h100;
    unmapped[4] = 12'h104;
    unmapped[5] = 12'h40C;
    unmapped[6] = 12'h800;
    unmapped[7] = 12'hFFC;

    // reset values
    check_reset_values("reset value");
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'd0, "unmapped address");

    // access types
    check_masks(ADDR_TOLERANCE, 32'h00FFFFFF, "TOLERANCE");
    check_masks(ADDR_ITERATION_CAP, 32'h0000FFFF, "ITERATION_CAP");
    check_masks(ADDR_INBOUND_COUNT, 32'h000001FF, "INBOUND_COUNT");
    check_masks(ADDR_ANGLE_GAIN, 32'h00FFFFFF, "ANGLE_GAIN");
    check_masks(ADDR_IRQ_MASK, IRQ_MASK_FIELD, "IRQ_MASK");
    reg_write(ADDR_CONTROL, 32'hFFFFFFFE);
    expect_register(ADDR_CONTROL, 32'h2, "CONTROL written without START");
    reg_write(ADDR_CONTROL, 32'h0);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL written with 0");
    check_read_only(ADDR_CONFIG, config_value(), "CONFIG");
    check_read_only(ADDR_STEP_COUNT, 32'd0, "STEP_COUNT");
    check_read_only(ADDR_ITERATIONS, 32'd0, "ITERATIONS");
    check_read_only(ADDR_MAX_DELTA, 32'd0, "MAX_DELTA");
    check_read_only(ADDR_ITERATION_CYCLES, 32'd0, "ITERATION_CYCLES");
    check_read_only(ADDR_STATUS, 32'd0, "STATUS with no flag set");

    // unmapped writes are ignored and alias nothing
    reg_write(ADDR_TOLERANCE, 32'h00111111);
    reg_write(ADDR_ITERATION_CAP, 32'h00002222);
    foreach (unmapped[i])
      reg_write(unmapped[i], 32'hFFFFFFFF);
    reg_write(12'h10C, 32'hFFFFFFFF);
    reg_write(12'h810, 32'hFFFFFFFF);
    expect_register(ADDR_TOLERANCE, 32'h00111111, "TOLERANCE after unmapped writes");
    expect_register(ADDR_ITERATION_CAP, 32'h00002222, "ITERATION_CAP after unmapped writes");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after unmapped writes");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after unmapped writes");
    expect_register(ADDR_IRQ_MASK, 32'h0, "IRQ_MASK after unmapped writes");
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'd0, "unmapped address after a write");

    // byte strobes
    reg_write(ADDR_TOLERANCE, 32'h0);
    reg_write_strobe(ADDR_TOLERANCE, 32'hAABBCCDD, 4'b0001);
    expect_register(ADDR_TOLERANCE, 32'h000000DD, "TOLERANCE byte 0");
    reg_write_strobe(ADDR_TOLERANCE, 32'hAABBCCDD, 4'b0010);
    expect_register(ADDR_TOLERANCE, 32'h0000CCDD, "TOLERANCE byte 1");
    reg_write_strobe(ADDR_TOLERANCE, 32'hAABBCCDD, 4'b0100);
    expect_register(ADDR_TOLERANCE, 32'h00BBCCDD, "TOLERANCE byte 2");
    reg_write_strobe(ADDR_TOLERANCE, 32'hAABBCCDD, 4'b1000);
    expect_register(ADDR_TOLERANCE, 32'h00BBCCDD, "TOLERANCE byte 3");
    reg_write_strobe(ADDR_TOLERANCE, 32'h11223344, 4'b1010);
    expect_register(ADDR_TOLERANCE, 32'h00BB33DD, "TOLERANCE bytes 1 and 3");
    reg_write_strobe(ADDR_TOLERANCE, 32'h0, 4'b0000);
    expect_register(ADDR_TOLERANCE, 32'h00BB33DD, "TOLERANCE with no strobe");
    reg_write_strobe(ADDR_ITERATION_CAP, 32'h5566, 4'b0010);
    expect_register(ADDR_ITERATION_CAP, 32'h00005522, "ITERATION_CAP byte 1");
    reg_write_strobe(ADDR_INBOUND_COUNT, 32'h0103, 4'b0010);
    expect_register(ADDR_INBOUND_COUNT, 32'h00000100, "INBOUND_COUNT byte 1");
    reg_write_strobe(ADDR_ANGLE_GAIN, 32'h00987654, 4'b0101);
    expect_register(ADDR_ANGLE_GAIN, 32'h00980054, "ANGLE_GAIN bytes 0 and 2");
    reg_write_strobe(ADDR_CONTROL, 32'h3, 4'b0000);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL with no strobe");
    reg_write_strobe(ADDR_CONTROL, 32'h3, 4'b1110);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL with byte 0 not strobed");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after CONTROL writes without byte 0");
    reg_write_strobe(ADDR_IRQ_MASK, 32'hFFFFFFFF, 4'b1110);
    expect_register(ADDR_IRQ_MASK, 32'h0, "IRQ_MASK with byte 0 not strobed");
    reg_write_strobe(ADDR_IRQ_MASK, 32'h5A5A5AA4, 4'b0001);
    expect_register(ADDR_IRQ_MASK, 32'h000000A4, "IRQ_MASK byte 0");
    reg_write_strobe(ADDR_IRQ_MASK, 32'h0, 4'b0000);
    expect_register(ADDR_IRQ_MASK, 32'h000000A4, "IRQ_MASK with no strobe");
    reg_write(ADDR_IRQ_MASK, 32'h0);

    // write and read together, and address and data on different cycles
    write_and_read_together(ADDR_TOLERANCE, 32'h000ABCDE, 32'h000ABCDE);
    write_and_read_together(ADDR_ANGLE_GAIN, 32'h00FEDCBA, 32'h00FEDCBA);
    write_and_read_together(ADDR_ITERATION_CAP, 32'h00000007, 32'h00000007);
    axi_write_raw(ADDR_TOLERANCE, 32'h00000777, 4'hF, 0, 3, 1'b0, response, dropped);
    if (dropped || response !== RESP_OKAY)
      fail("write with data three cycles after the address fails");
    expect_register(ADDR_TOLERANCE, 32'h00000777, "TOLERANCE written with late data");
    axi_write_raw(ADDR_TOLERANCE, 32'h00000888, 4'hF, 3, 0, 1'b0, response, dropped);
    if (dropped || response !== RESP_OKAY)
      fail("write with the address three cycles after the data fails");
    expect_register(ADDR_TOLERANCE, 32'h00000888, "TOLERANCE written with a late address");
    write_address_then_read();

    // address bits 1:0 are ignored
    reg_write(ADDR_TOLERANCE | 12'h3, 32'h00000999);
    expect_register(ADDR_TOLERANCE | 12'h1, 32'h00000999, "TOLERANCE through address bits 1:0");
    expect_register(ADDR_CONFIG | 12'h2, config_value(), "CONFIG through address bits 1:0");

    reg_write(ADDR_TOLERANCE, 32'h0);
    reg_write(ADDR_ITERATION_CAP, 32'h0);
    reg_write(ADDR_INBOUND_COUNT, 32'h0);
    reg_write(ADDR_ANGLE_GAIN, 32'h0);

    // load flags
    if (!$value$plusargs("case=%s", small_case))
      small_case = "header_level";
    read_case(small_case);
    restart_streams();
    load_case(1'b1);
    beat = {48'd0, 4'd13, 2'd0, 2'd0, 8'h00, $urandom(), $urandom()};
    load_single(beat, 1'b0);
    wait_status_bit(STATUS_LOAD_ERROR, 1'b1, 8, "LOAD_ERROR after a target 13 beat");
    expect_register(ADDR_STATUS, 32'd1 << STATUS_LOAD_ERROR, "STATUS after a target 13 beat");
    reg_write_strobe(ADDR_STATUS, 32'hFFFFFFFF, 4'b0000);
    expect_register(ADDR_STATUS, 32'd1 << STATUS_LOAD_ERROR, "STATUS after a W1C write with no strobe");
    reg_write(ADDR_STATUS, 32'd1 << STATUS_LOAD_DONE);
    expect_register(ADDR_STATUS, 32'd1 << STATUS_LOAD_ERROR, "STATUS after clearing another bit");
    reg_write(ADDR_STATUS, 32'd1 << STATUS_LOAD_ERROR);
    expect_register(ADDR_STATUS, 32'd0, "STATUS after clearing LOAD_ERROR");
    for (int target = 14; target <= 15; target++) begin
      beat = {48'd0, 4'(target), 2'd0, 2'd0, 8'(target * 9), $urandom(), $urandom()};
      load_single(beat, 1'b0);
      wait_status_bit(STATUS_LOAD_ERROR, 1'b1, 8, $sformatf("LOAD_ERROR after a target %0d beat", target));
      expect_register(ADDR_STATUS, 32'd1 << STATUS_LOAD_ERROR, $sformatf("STATUS after a target %0d beat", target));
      reg_write(ADDR_STATUS, 32'hFFFFFFFF);
      expect_register(ADDR_STATUS, 32'd0, "STATUS after clearing every flag");
    end

    // one step: START while busy is ignored, START reads 0, irq follows IRQ_ENABLE and STEP_DONE
    write_case_registers();
    result_limit = result_step_end[0];
    bnd_group_limit = groups_through_step(1);
    reg_write(ADDR_CONTROL, 32'h1);
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_BUSY] !== 1'b1)
      fail($sformatf("BUSY is not set after START (STATUS %h)", value));
    else
      load_ready_low_required = 1'b1;
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL during a step (START reads 0)");
    reg_write(ADDR_CONTROL, 32'h1);
    fork
      begin
        // a dropped-target beat offered during the step must not be taken
        @(negedge clk);
        load_valid = 1'b1;
        load_data = {48'd0, 4'd13, 2'd0, 2'd0, 8'h00, 64'd0};
        load_last = 1'b0;
        while (result_index == 0) begin
          @(negedge clk);
          if (load_ready === 1'b1)
            fail("load beat offered during a step was taken");
        end
        load_valid = 1'b0;
      end
      begin
        wait (result_index >= 10);
        reg_write(ADDR_CONTROL, 32'h1);
      end
    join
    wait_status_bit(STATUS_STEP_DONE, 1'b1, step_timeout(1) / 16, "step with IRQ_ENABLE clear");
    if (irq !== 1'b0)
      fail("irq is high with IRQ_ENABLE clear");
    reg_write(ADDR_CONTROL, 32'h2);
    expect_irq(1'b1, "after IRQ_ENABLE is set with STEP_DONE set");
    reg_write(ADDR_CONTROL, 32'h0);
    expect_irq(1'b0, "after IRQ_ENABLE is cleared");
    reg_write(ADDR_CONTROL, 32'h2);
    expect_irq(1'b1, "after IRQ_ENABLE is set again");
    finish_step(1, 0, 1'b1);
    repeat (3000)
      @(negedge clk);
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_BUSY] !== 1'b0 || value[STATUS_STEP_DONE] !== 1'b0 || value[STATUS_LOAD_ERROR] !== 1'b0)
      fail($sformatf("STATUS %h after the step: a START written while busy was not ignored, or a beat was taken", value));
    expect_register(ADDR_STEP_COUNT, 32'd1, "STEP_COUNT after START was written while busy");
    if (result_index != result_step_end[0])
      fail($sformatf("%0d result words after one step, expected %0d", result_index, result_step_end[0]));
    reg_read(ADDR_ITERATION_CYCLES, value);
    if (value == 32'd0 || value[31:16] !== 16'd0)
      fail($sformatf("ITERATION_CYCLES reads %h after a step", value));
    reg_read(ADDR_MAX_DELTA, value);
    if (value[31:25] !== 7'd0)
      fail($sformatf("MAX_DELTA reads %h, wider than 25 bits", value));
    reg_read(ADDR_STATUS, value);
    write_and_read_together(ADDR_STATUS, 32'hFFFFFFFF, value & (32'd1 << STATUS_CONVERGED));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Interrupt mask
  // ---------------------------------------------------------------------------------------------

  // Checks irq from the response of the last access: it must reach the level within four aclk
  // cycles and then hold it for four more.
  task automatic check_irq(input bit level, input string what);
    bit reached;
    wait_irq(level, 4, reached);
    if (!reached) begin
      fail($sformatf("irq is not %0b within four aclk cycles %s", level, what));
      return;
    end
    repeat (4) begin
      axi_drive_point();
      if (irq !== level) begin
        fail($sformatf("irq does not stay %0b %s", level, what));
        break;
      end
    end
  endtask

  task automatic expect_sticky(input logic [31:0] expected_bits, input string what);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if ((value & STICKY_BITS) !== expected_bits)
      fail($sformatf("%s: STATUS %h, expected sticky bits %h", what, value, expected_bits));
  endtask

  // Waits for irq at the end of a step. With only STEP_DONE enabled it must not rise before
  // the step's last result word has been taken.
  task automatic wait_step_irq(input int step, input string what);
    bit reached;
    wait_irq(1'b1, step_timeout(step) / 2, reached);
    if (!reached)
      fail($sformatf("%s: no irq within the step time-out", what));
    else if (result_index < result_step_end[step - 1])
      fail($sformatf("%s: irq rose with %0d of %0d result words taken", what, result_index, result_step_end[step - 1]));
  endtask

  task automatic check_step_streams(input int step, input string what);
    if (result_index != result_step_end[step - 1])
      fail($sformatf("%s: %0d result words taken by STEP_DONE, expected %0d", what, result_index, result_step_end[step - 1]));
    if (bnd_group_index != groups_through_step(step))
      fail($sformatf("%s: %0d end-of-iteration words, expected %0d", what, bnd_group_index, groups_through_step(step)));
  endtask

  // Only STATUS bit n of the sticky bits is set. Its own enable raises irq and no other enable
  // does, and clearing the enable or writing 1 to the bit drops irq. IRQ_ENABLE stays set
  // except for STEP_DONE, which it also enables.
  task automatic check_one_status_bit(input int n, input string name);
    logic [31:0] bit_mask;
    bit_mask = 32'd1 << n;
    expect_sticky(bit_mask, {name, " alone"});
    reg_write(ADDR_CONTROL, (n == STATUS_STEP_DONE) ? 32'h0 : 32'h2);
    reg_write(ADDR_IRQ_MASK, IRQ_MASK_FIELD & ~bit_mask);
    check_irq(1'b0, {"with ", name, " set and every enable but its own"});
    reg_write(ADDR_IRQ_MASK, bit_mask);
    check_irq(1'b1, {"with ", name, " set and its own enable"});
    reg_write(ADDR_IRQ_MASK, 32'h0);
    check_irq(1'b0, {"after the enable of ", name, " is cleared"});
    reg_write(ADDR_IRQ_MASK, 32'hFFFFFFFF);
    check_irq(1'b1, {"with ", name, " set and every enable"});
    reg_write(ADDR_STATUS, bit_mask);
    check_irq(1'b0, {"after ", name, " is cleared by writing 1"});
    expect_sticky(32'h0, {name, " cleared"});
  endtask

  // A beat of target 13 to 15, which sets LOAD_ERROR and writes nothing.
  task automatic load_error_beat(input int target);
    load_single({48'd0, 4'(target), 2'd0, 2'd0, 8'($urandom()), $urandom(), $urandom()}, 1'b0);
    wait_status_bit(STATUS_LOAD_ERROR, 1'b1, 8, $sformatf("LOAD_ERROR after a target %0d beat", target));
  endtask

`ifdef TB_FORCE_QUEUE_ERROR
  // Forces the close queue's overflow for one clk cycle, because no close queue overflows
  // through the ports. The net exists only in the RTL, since synthesis flattens the tile, so
  // the reference is compiled only with TB_FORCE_QUEUE_ERROR (make bench-queue-error).
  task automatic pulse_queue_error();
    @(negedge clk);
    force dut.u_injection.u_port.close_overflow = '1;
    @(negedge clk);
    release dut.u_injection.u_port.close_overflow;
    $display("INFO QUEUE_ERROR forced for one clk cycle at cycle %0d", cycle);
  endtask
`endif

  task automatic test_irq_mask();
    logic [31:0] value;
    logic [31:0] step_bits;
    logic [1:0]  response;
`ifdef TB_FORCE_QUEUE_ERROR
    logic [31:0] bit_mask;
`endif
    bit          dropped;
    bit          reached;

    watchdog_cycles = 200000;

    // Release 1.0 behaviour with IRQ_MASK at its reset value. A step of boundary_saturate
    // ends on its cap with an overflow, and one inbound word of type 10 adds EXCHANGE_ERROR.
    // With IRQ_ENABLE set only STEP_DONE may raise irq.
    expect_register(ADDR_IRQ_MASK, 32'h0, "IRQ_MASK reset value");
    read_case("boundary_saturate");
    if (case_inbound_count == 0)
      fail("case boundary_saturate does not set INBOUND_COUNT");
    restart_streams();
    write_case_registers();
    expect_register(ADDR_CONTROL, 32'h2, "CONTROL after the case registers");
    load_beats(0, case_load.size() - 1, 1'b0, 1'b0);
    check_irq(1'b0, "before the beat with load_last");
    load_beats(case_load.size() - 1, 1, 1'b1, 1'b0);
    wait_status_bit(STATUS_LOAD_DONE, 1'b1, 8, "LOAD_DONE after load_last");
    check_irq(1'b0, "with LOAD_DONE, IRQ_ENABLE and IRQ_MASK at 0");
    load_error_beat(13);
    check_irq(1'b0, "with LOAD_ERROR, IRQ_ENABLE and IRQ_MASK at 0");
    partner_bad_value = {2'b10, 6'd0, 8'd17, 48'h0000_0100_0000};
    partner_bad_word = 1'b1;
    reg_write(ADDR_CONTROL, 32'h3);
    wait_step_irq(1, "release 1.0 rule");
    check_step_streams(1, "boundary_saturate");
    if (partner_bad_word)
      fail("the partner never offered its type 10 word");
    step_bits = (32'd1 << STATUS_STEP_DONE) | (32'd1 << STATUS_CAP_END) | (32'd1 << STATUS_OVERFLOW) |
                (32'd1 << STATUS_LOAD_DONE) | (32'd1 << STATUS_LOAD_ERROR) | (32'd1 << STATUS_EXCHANGE_ERROR);
    expect_register(ADDR_STATUS, step_bits, "STATUS after boundary_saturate with a type 10 word");
    expect_register(ADDR_IRQ_MASK, 32'h0, "IRQ_MASK after a step");
    reg_write(ADDR_STATUS, 32'd1 << STATUS_STEP_DONE);
    check_irq(1'b0, "after STEP_DONE is cleared, with IRQ_ENABLE and IRQ_MASK at 0 and other bits set");

    // each enable with several bits set
    step_bits = step_bits & ~(32'd1 << STATUS_STEP_DONE);
    reg_write(ADDR_IRQ_MASK, IRQ_MASK_FIELD & ~step_bits);
    check_irq(1'b0, "with only the enables of clear STATUS bits");
    for (int n = 1; n <= 7; n++) begin
      if (!step_bits[n])
        continue;
      reg_write(ADDR_IRQ_MASK, 32'd1 << n);
      check_irq(1'b1, $sformatf("with STATUS bit %0d set and its enable", n));
    end

    // OVERFLOW alone
    reg_write(ADDR_STATUS, step_bits & ~(32'd1 << STATUS_OVERFLOW));
    check_one_status_bit(STATUS_OVERFLOW, "OVERFLOW");

    // EXCHANGE_ERROR alone in the middle of a step of late_boundary, raised by a type 11 word.
    // The overflow of an inbound add in the last iteration counts in the first iteration of
    // the next step, so the case starts from a reset.
    full_reset();
    read_case("late_boundary");
    if (case_inbound_count == 0)
      fail("case late_boundary does not set INBOUND_COUNT");
    restart_streams();
    load_case(1'b1);
    write_case_registers();
    reg_write(ADDR_IRQ_MASK, 32'd1 << STATUS_EXCHANGE_ERROR);
    partner_bad_value = {2'b11, 6'd0, 8'd3, 48'h0000_0000_0001};
    partner_bad_word = 1'b1;
    reg_write(ADDR_CONTROL, 32'h1);
    wait_irq(1'b1, step_timeout(1) / 2, reached);
    if (!reached)
      fail("no irq from EXCHANGE_ERROR during the step");
    if (partner_bad_word)
      fail("irq rose before the partner offered its type 11 word");
    check_one_status_bit(STATUS_EXCHANGE_ERROR, "EXCHANGE_ERROR");
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_BUSY] !== 1'b1)
      fail($sformatf("the step of late_boundary ended during the EXCHANGE_ERROR checks (STATUS %h)", value));

    // core reset alone in the middle of the step, with irq high
    reg_write(ADDR_IRQ_MASK, 32'd1 << STATUS_EXCHANGE_ERROR);
    partner_bad_word = 1'b1;
    wait_irq(1'b1, step_timeout(1) / 2, reached);
    if (!reached || partner_bad_word)
      fail("no irq from EXCHANGE_ERROR in a later iteration");
    if (result_index != 0)
      fail("the step of late_boundary reached its results before the core reset");
    @(negedge clk);
    pulse_core_reset(20);
    result_silent = 1'b1;
    bnd_silent = 1'b1;
    wait_irq(1'b0, 4, reached);
    if (!reached)
      fail("irq is still high after a core reset");
    expect_register(ADDR_IRQ_MASK, 32'h0, "IRQ_MASK after a core reset");
    check_irq(1'b0, "after a core reset");
    check_reset_values("after a core reset with irq high");
    result_silent = 1'b0;
    bnd_silent = 1'b0;
    restart_streams();

    // a write in the first aclk cycle after a core reset
    axi_drive_point();
    pulse_core_reset(8);
    axi_write_raw(ADDR_IRQ_MASK, 32'd1 << STATUS_LOAD_ERROR, 4'hF, 0, 0, 1'b1, response, dropped);
    if (dropped || response !== RESP_OKAY)
      fail($sformatf("IRQ_MASK write in the first aclk cycle after the core reset: response %b", response));
    expect_register(ADDR_IRQ_MASK, 32'd1 << STATUS_LOAD_ERROR, "IRQ_MASK written in the first aclk cycle after the core reset");
    check_irq(1'b0, "with no STATUS bit set after the core reset");
    load_error_beat(14);
    check_irq(1'b1, "from LOAD_ERROR with its enable written right after the core reset");

    // AXI reset alone with irq high: irq is low during it and returns, IRQ_MASK stays
    axi_drive_point();
    pulse_axi_reset(6);
    wait_irq(1'b1, 8, reached);
    if (!reached)
      fail("irq does not return after an AXI reset with LOAD_ERROR and its enable set");
    expect_register(ADDR_IRQ_MASK, 32'd1 << STATUS_LOAD_ERROR, "IRQ_MASK after an AXI reset");
    expect_sticky(32'd1 << STATUS_LOAD_ERROR, "LOAD_ERROR after an AXI reset");

    // a write in the first aclk cycle after an AXI reset
    reg_write(ADDR_IRQ_MASK, 32'h0);
    check_irq(1'b0, "with the LOAD_ERROR enable cleared");
    axi_drive_point();
    pulse_axi_reset(6);
    axi_write_raw(ADDR_IRQ_MASK, 32'd1 << STATUS_LOAD_ERROR, 4'hF, 0, 0, 1'b1, response, dropped);
    if (dropped || response !== RESP_OKAY)
      fail($sformatf("IRQ_MASK write in the first aclk cycle after the AXI reset: response %b", response));
    check_irq(1'b1, "from LOAD_ERROR with its enable written right after the AXI reset");
    expect_register(ADDR_IRQ_MASK, 32'd1 << STATUS_LOAD_ERROR, "IRQ_MASK written in the first aclk cycle after the AXI reset");

    // LOAD_ERROR alone
    check_one_status_bit(STATUS_LOAD_ERROR, "LOAD_ERROR");

    // LOAD_DONE alone, raised by the load of case cap with its enable set
    read_case("cap");
    restart_streams();
    reg_write(ADDR_IRQ_MASK, 32'd1 << STATUS_LOAD_DONE);
    load_beats(0, case_load.size() - 1, 1'b0, 1'b0);
    check_irq(1'b0, "before the beat with load_last");
    load_beats(case_load.size() - 1, 1, 1'b1, 1'b0);
    wait_status_bit(STATUS_LOAD_DONE, 1'b1, 8, "LOAD_DONE after load_last");
    check_irq(1'b1, "from LOAD_DONE with its enable");
    check_one_status_bit(STATUS_LOAD_DONE, "LOAD_DONE");

    // CAP_END alone, raised by the first step of cap
    write_case_registers();
    reg_write(ADDR_IRQ_MASK, 32'd1 << STATUS_CAP_END);
    reg_write(ADDR_CONTROL, 32'h1);
    wait_irq(1'b1, step_timeout(1) / 2, reached);
    if (!reached)
      fail("no irq from CAP_END in the first step of cap");
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_CAP_END] !== 1'b1)
      fail($sformatf("irq is high with CAP_END enabled but STATUS reads %h", value));
    wait_status_bit(STATUS_STEP_DONE, 1'b1, step_timeout(1) / 16, "first step of cap");
    check_step_streams(1, "first step of cap");
    reg_write(ADDR_STATUS, 32'd1 << STATUS_STEP_DONE);
    check_one_status_bit(STATUS_CAP_END, "CAP_END");

    // STEP_DONE alone, raised by IRQ_MASK[1] at the end of the second step of cap
    reg_write(ADDR_IRQ_MASK, 32'd1 << STATUS_STEP_DONE);
    reg_write(ADDR_CONTROL, 32'h1);
    wait_step_irq(2, "STEP_DONE through IRQ_MASK[1]");
    check_step_streams(2, "second step of cap");
    expect_sticky((32'd1 << STATUS_STEP_DONE) | (32'd1 << STATUS_CAP_END), "after the second step of cap");
    reg_write(ADDR_STATUS, 32'd1 << STATUS_CAP_END);
    reg_write(ADDR_IRQ_MASK, 32'h0);
    check_irq(1'b0, "with STEP_DONE set and neither of its enables");
    reg_write(ADDR_CONTROL, 32'h2);
    check_irq(1'b1, "with STEP_DONE set and IRQ_ENABLE alone");
    reg_write(ADDR_IRQ_MASK, IRQ_MASK_FIELD & ~(32'd1 << STATUS_STEP_DONE));
    check_irq(1'b1, "with STEP_DONE set, IRQ_ENABLE and every other enable");
    reg_write(ADDR_IRQ_MASK, 32'd1 << STATUS_STEP_DONE);
    check_irq(1'b1, "with STEP_DONE set and both of its enables");
    reg_write(ADDR_CONTROL, 32'h0);
    check_irq(1'b1, "with STEP_DONE set and IRQ_MASK[1] alone");
    check_one_status_bit(STATUS_STEP_DONE, "STEP_DONE");
    if (result_index != result_expect.size() || bnd_group_index != bnd_group_size.size())
      fail($sformatf("case cap: %0d of %0d result words and %0d of %0d end words", result_index, result_expect.size(),
                     bnd_group_index, bnd_group_size.size()));

    // the register: field bits, bit order, byte strobe 0 and the neighbouring words
    for (int b = 0; b < 32; b++) begin
      reg_write(ADDR_IRQ_MASK, 32'd1 << b);
      expect_register(ADDR_IRQ_MASK, (32'd1 << b) & IRQ_MASK_FIELD, $sformatf("IRQ_MASK written with bit %0d", b));
    end
    check_masks(ADDR_IRQ_MASK, IRQ_MASK_FIELD, "IRQ_MASK");
    reg_write(ADDR_IRQ_MASK, 32'hFFFFFFFF);
    check_irq(1'b0, "with every enable and no STATUS bit set");
    reg_write(ADDR_IRQ_MASK, 32'h0);
    load_error_beat(15);
    check_irq(1'b0, "with LOAD_ERROR set and IRQ_MASK at 0");
    reg_write_strobe(ADDR_IRQ_MASK, 32'hFFFFFFFF, 4'b1110);
    expect_register(ADDR_IRQ_MASK, 32'h0, "IRQ_MASK written without byte strobe 0");
    check_irq(1'b0, "after an IRQ_MASK write without byte strobe 0");
    reg_write_strobe(ADDR_IRQ_MASK, 32'hFFFFFF40, 4'b0001);
    expect_register(ADDR_IRQ_MASK, 32'h40, "IRQ_MASK written with byte strobe 0 alone");
    check_irq(1'b1, "after an IRQ_MASK write with byte strobe 0 alone");
    reg_write_strobe(ADDR_IRQ_MASK, 32'h0, 4'b1110);
    expect_register(ADDR_IRQ_MASK, 32'h40, "IRQ_MASK cleared without byte strobe 0");
    check_irq(1'b1, "after an IRQ_MASK clear without byte strobe 0");
    reg_write_strobe(ADDR_IRQ_MASK, 32'h0, 4'b0000);
    expect_register(ADDR_IRQ_MASK, 32'h40, "IRQ_MASK written with no strobe");
    reg_write(ADDR_IRQ_MASK | 12'h3, 32'h66);
    expect_register(ADDR_IRQ_MASK | 12'h1, 32'h66, "IRQ_MASK through address bits 1:0");
    check_irq(1'b1, "after an IRQ_MASK write through address bits 1:0");
    reg_read(ADDR_ITERATION_CYCLES, value);
    reg_write(ADDR_ITERATION_CYCLES, 32'hFFFFFFFF);
    reg_write(12'h030, 32'hFFFFFFFF);
    expect_register(ADDR_IRQ_MASK, 32'h66, "IRQ_MASK after writes to its neighbouring words");
    expect_register(ADDR_ITERATION_CYCLES, value, "ITERATION_CYCLES after an IRQ_MASK write");
    expect_register(12'h030, 32'h0, "the word after IRQ_MASK");
    reg_write(ADDR_STATUS, 32'hFFFFFFFF);
    check_irq(1'b0, "after every STATUS bit is cleared");

`ifdef TB_FORCE_QUEUE_ERROR
    // QUEUE_ERROR with every enable but its own
    bit_mask = 32'd1 << STATUS_QUEUE_ERROR;
    reg_write(ADDR_CONTROL, 32'h2);
    reg_write(ADDR_IRQ_MASK, IRQ_MASK_FIELD & ~bit_mask);
    expect_sticky(32'h0, "before QUEUE_ERROR is forced");
    check_irq(1'b0, "before QUEUE_ERROR is forced");
    pulse_queue_error();
    wait_status_bit(STATUS_QUEUE_ERROR, 1'b1, 8, "QUEUE_ERROR after a dropped row close");
    expect_sticky(bit_mask, "QUEUE_ERROR alone");
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_BUSY] !== 1'b0)
      fail($sformatf("BUSY set by a dropped row close (STATUS %h)", value));
    check_irq(1'b0, "with QUEUE_ERROR set and every enable but its own");

    // sticky after the condition has gone
    repeat (200)
      @(negedge clk);
    expect_sticky(bit_mask, "QUEUE_ERROR 200 cycles after the dropped row close");
    reg_write(ADDR_STATUS, STICKY_BITS & ~bit_mask);
    expect_sticky(bit_mask, "QUEUE_ERROR after writing 1 to every other sticky bit");

    // irq follows IRQ_MASK[4] while the bit stays set
    reg_write(ADDR_IRQ_MASK, bit_mask);
    check_irq(1'b1, "with QUEUE_ERROR set and IRQ_MASK[4] written to 1");
    reg_write(ADDR_IRQ_MASK, 32'h0);
    check_irq(1'b0, "with QUEUE_ERROR set and IRQ_MASK[4] written to 0");
    reg_write(ADDR_IRQ_MASK, IRQ_MASK_FIELD);
    check_irq(1'b1, "with QUEUE_ERROR set and every enable");
    reg_write(ADDR_IRQ_MASK, IRQ_MASK_FIELD & ~bit_mask);
    check_irq(1'b0, "with QUEUE_ERROR set and IRQ_MASK[4] cleared from every enable");
    reg_write(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_IRQ_MASK, bit_mask);
    check_irq(1'b1, "with QUEUE_ERROR set, IRQ_MASK[4] alone and IRQ_ENABLE clear");
    expect_sticky(bit_mask, "QUEUE_ERROR after the IRQ_MASK writes");

    // cleared by writing 1
    reg_write(ADDR_STATUS, bit_mask);
    check_irq(1'b0, "after QUEUE_ERROR is cleared by writing 1");
    expect_sticky(32'h0, "QUEUE_ERROR cleared by writing 1");

    // with its enable already set, the event itself raises irq
    pulse_queue_error();
    wait_irq(1'b1, 16, reached);
    if (!reached)
      fail("no irq within 16 aclk cycles of a dropped row close with IRQ_MASK[4] set");
    expect_sticky(bit_mask, "QUEUE_ERROR with its enable set");
    check_irq(1'b1, "with QUEUE_ERROR set by a dropped row close and IRQ_MASK[4] set");

    // an AXI reset leaves it, a core reset clears it
    axi_drive_point();
    pulse_axi_reset(6);
    wait_irq(1'b1, 8, reached);
    if (!reached)
      fail("irq does not return after an AXI reset with QUEUE_ERROR and its enable set");
    expect_sticky(bit_mask, "QUEUE_ERROR after an AXI reset");
    @(negedge clk);
    pulse_core_reset(8);
    wait_irq(1'b0, 4, reached);
    if (!reached)
      fail("irq is still high after a core reset with QUEUE_ERROR set");
    expect_sticky(32'h0, "QUEUE_ERROR after a core reset");
    expect_register(ADDR_IRQ_MASK, 32'h0, "IRQ_MASK after a core reset with QUEUE_ERROR set");
`else
    $display("INFO QUEUE_ERROR is not forced, since TB_FORCE_QUEUE_ERROR is not defined");
`endif
  endtask

  // ---------------------------------------------------------------------------------------------
  // Procedures
  // ---------------------------------------------------------------------------------------------

  // The longer procedures run in a process of their own, which the tasks below call, so that
  // each is compiled once rather than at every call site.
  localparam int PROCEDURE_READ_CASE    = 0;
  localparam int PROCEDURE_LOAD_CASE    = 1;
  localparam int PROCEDURE_START_STEP   = 2;
  localparam int PROCEDURE_FINISH_STEP  = 3;
  localparam int PROCEDURE_CASE_END     = 4;
  localparam int PROCEDURE_RESET_VALUES = 5;

  bit     procedure_request;
  int     procedure_kind;
  string  procedure_text;
  int     procedure_number;
  int     procedure_base;
  bit     procedure_flag;

  initial begin : procedure_channel
    procedure_request = 1'b0;
    forever begin
      wait (procedure_request);
      case (procedure_kind)
        PROCEDURE_READ_CASE:    read_case_procedure(procedure_text);
        PROCEDURE_LOAD_CASE:    load_case_procedure(procedure_flag);
        PROCEDURE_START_STEP:   start_and_wait_step_procedure(procedure_number, procedure_flag);
        PROCEDURE_FINISH_STEP:  finish_step_procedure(procedure_number, procedure_base, procedure_flag);
        PROCEDURE_CASE_END:     check_case_end_procedure();
        PROCEDURE_RESET_VALUES: check_reset_values_procedure(procedure_text);
        default:                fail("unknown procedure");
      endcase
      procedure_request = 1'b0;
    end
  end

  task automatic call_procedure(input int kind, input string text, input int number, input int base, input bit flag);
    procedure_kind = kind;
    procedure_text = text;
    procedure_number = number;
    procedure_base = base;
    procedure_flag = flag;
    procedure_request = 1'b1;
    wait (!procedure_request);
  endtask

  task automatic read_case(input string name);
    call_procedure(PROCEDURE_READ_CASE, name, 0, 0, 1'b0);
  endtask

  task automatic load_case(input bit check_done_flag);
    call_procedure(PROCEDURE_LOAD_CASE, "", 0, 0, check_done_flag);
  endtask

  task automatic start_and_wait_step(input int step, input bit use_irq);
    call_procedure(PROCEDURE_START_STEP, "", step, 0, use_irq);
  endtask

  task automatic finish_step(input int step, input int step_count_base, input bit use_irq);
    call_procedure(PROCEDURE_FINISH_STEP, "", step, step_count_base, use_irq);
  endtask

  task automatic check_case_end();
    call_procedure(PROCEDURE_CASE_END, "", 0, 0, 1'b0);
  endtask

  task automatic check_reset_values(input string what);
    call_procedure(PROCEDURE_RESET_VALUES, what, 0, 0, 1'b0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------------------------

  initial begin : main
    string names[$];

    $assertoff;
    assertions_on = 1'b0;
    error_count = 0;
    lanes = 2;
    lanes_printed = 1'b0;
    random_inputs = 1'b0;
    result_random_ready = 1'b0;
    result_paused = 1'b0;
    hold_results = 1'b0;
    irq_low_required = 1'b0;
    irq_low_until = 0;
    trial_quiet = 1'b0;
    trial_name = "";
    result_silent = 1'b0;
    result_hold = 1'b0;
    result_held = '0;
    bnd_random_ready = 1'b0;
    bnd_ready_low_left = 0;
    bnd_silent = 1'b0;
    bnd_hold = 1'b0;
    bnd_held = '0;
    bnd_order_noted = 1'b0;
    bnd_current_first_edge = 0;
    partner_early = 1'b0;
    partner_max_delay = 8;
    partner_gap_percent = 0;
    partner_start_edge = 0;
    partner_bad_word = 1'b0;
    partner_bad_value = '0;
    end_word_spacing = 0;
    inbound_data_edge = 0;
    timed_steps = 0;
    timed_iteration_cycles = -1;
    axi_stall = 1'b0;
    read_busy = 1'b0;
    write_busy = 1'b0;
    axi_untracked = 1'b0;
    read_done_edge = 0;
    read_accept_edge = 0;
    write_accept_edge = 0;
    core_fall_edge = 0;
    core_rise_edge = 0;
    write_done_edge = 0;
    read_address_taken = 1'b0;
    write_request_taken = 1'b0;
    load_gap_percent = 0;
    load_taken = 0;
    load_abort = 1'b0;
    core_low_count = 0;
    core_high_count = 0;
    axi_low_count = 0;
    axi_high_count = 0;
    core_acted = 1'b0;
    axi_acted = 1'b0;
    core_held = 1'b0;
    axi_held = 1'b0;
    case_inbound_count = 0;
    streams_from_model = 1'b1;
    decisions_checked = 0;
    status_reads_checked = 0;
    directed_inbound_words = 0;
    directed_stop_iteration = 1;
    directed_hold_iteration = -1;
    end_word_at_hold = '0;
    inbound_count_known = 1'b0;
    inbound_count_written = 9'd0;
    inbound_count_before = 9'd0;
    inbound_count_before_known = 1'b0;
    inbound_write_done_edge = 0;
    iteration_begin_edge = 0;
    status_known = 1'b0;
    cap_end_expected = 1'b0;
    converged_expected = 1'b0;
    status_change_edge = 0;
    case_steps = 0;
    case_name = "";
    case_step_base = 1;
    restart_streams();

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    result_ready = 1'b1;
    bnd_out_ready = 1'b1;
    bnd_in_valid = 1'b0;
    bnd_in_data = '0;
    quiet_inputs();
    rst_n = 1'b0;
    aresetn = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("INFO test %s, clk period %0.3f ns", test_name, period_ns);

    if (test_name == "reset_min") begin
      test_reset_min();
    end else begin
      full_reset();
      read_config();
      case (test_name)
        "workload":      test_workload();
        "exchange":      test_exchange();
        "backpressure":  test_backpressure();
        "core_reset":    test_core_reset();
        "axi_reset":     test_axi_reset();
        "registers":     test_registers();
        "irq_mask":      test_irq_mask();
        "pass_turn":     test_pass_turn();
        "directed": begin
          watchdog_cycles = 400000;
          names = '{"header_level", "root_turn", "late_boundary", "split_ties"};
          test_cases(names);
          test_root_generator();
        end
        "limits":        test_limits();
        default: begin
          watchdog_cycles = 400000;
          names = '{test_name};
          test_cases(names);
        end
      endcase
    end
    repeat (4)
      @(negedge clk);
    finish_run();
  end

endmodule
