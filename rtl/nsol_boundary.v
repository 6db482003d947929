// Boundary exchange. Outbound, it registers the injection unit's boundary voltages through a
// two-entry FIFO into the port register and sends the end-of-iteration word, when asked, once
// the FIFO is empty. Inbound, it accepts words only in the inbound phase, hands data words to
// the injection unit, and reports the end word's stop bit after the last data word has gone,
// checking the word count against INBOUND_COUNT.
module nsol_boundary (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        word_valid,
  input  wire [7:0]  word_slot,
  input  wire [47:0] word_value,
  output wire        word_ready,

  input  wire        end_request,
  input  wire [2:0]  end_flags,
  input  wire [15:0] end_iteration,
  output reg         end_sent,

  input  wire        inbound_enable,
  input  wire [8:0]  inbound_expected,
  output reg         inbound_end,
  output reg         inbound_stop,
  output reg         exchange_error,

  output wire        in_valid,
  output wire [7:0]  in_slot,
  output wire [47:0] in_current,
  input  wire        in_ready,

  output reg  [63:0] bnd_out_data,
  output reg         bnd_out_valid,
  input  wire        bnd_out_ready,
  input  wire [63:0] bnd_in_data,
  input  wire        bnd_in_valid,
  output reg         bnd_in_ready
);

  // outbound FIFO
  reg [55:0] out_fifo [0:1];
  reg [1:0]  out_write;
  reg [1:0]  out_read;
  reg        end_pending;
  reg        end_in_output;

  wire [1:0] out_count = out_write - out_read;
  wire       out_push = word_valid && word_ready;
  wire       output_free = !bnd_out_valid || bnd_out_ready;
  wire       output_data = output_free && out_count != 2'd0;
  wire       output_end = output_free && out_count == 2'd0 && end_pending;

  assign word_ready = out_count != 2'd2;

  always @(posedge clk) begin
    if (out_push) out_fifo[out_write[0]] <= {word_slot, word_value};
  end

  // The end word fields stay stable from end_request until the end word has been sent,
  // because the sequencer waits for end_sent before it changes them.
  always @(posedge clk) begin
    if (output_data) begin
      bnd_out_data <= {8'h00, out_fifo[out_read[0]]};
    end else if (output_end) begin
      bnd_out_data <= {2'b01, 30'd0, end_iteration, 13'd0, end_flags};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_write <= 2'd0;
      out_read <= 2'd0;
      end_pending <= 1'b0;
      end_in_output <= 1'b0;
      end_sent <= 1'b0;
      bnd_out_valid <= 1'b0;
    end else begin
      if (out_push) out_write <= out_write + 2'd1;
      if (output_data) out_read <= out_read + 2'd1;
      if (output_free) begin
        bnd_out_valid <= output_data || output_end;
        end_in_output <= output_end;
      end
      end_pending <= (end_pending && !output_end) || end_request;
      end_sent <= bnd_out_valid && bnd_out_ready && end_in_output;
    end
  end

  // inbound port registers, bits 61:56 carry nothing
  reg [1:0]  in_type_port;
  reg [55:0] in_word_port;
  reg        in_valid_port;

  always @(posedge clk) begin
    in_type_port <= bnd_in_data[63:62];
    in_word_port <= bnd_in_data[55:0];
    in_valid_port <= bnd_in_valid;
  end

  // inbound FIFO
  reg [55:0] in_fifo [0:1];
  reg [1:0]  in_write;
  reg [1:0]  in_read;
  reg        ready_previous;
  reg        end_received;
  reg        finished;
  reg [9:0]  data_count;

  wire [1:0] in_count = in_write - in_read;
  wire       beat = in_valid_port && ready_previous;
  wire       data_beat = beat && in_type_port == 2'b00;
  wire       end_beat = beat && in_type_port == 2'b01;
  wire       bad_beat = beat && in_type_port[1];
  wire       in_pop = in_valid && in_ready;
  wire       finish = end_received && !finished && in_count == 2'd0;

  assign in_valid = in_count != 2'd0;
  assign in_slot = in_fifo[in_read[0]][55:48];
  assign in_current = in_fifo[in_read[0]][47:0];

  always @(posedge clk) begin
    if (data_beat) in_fifo[in_write[0]] <= in_word_port;
  end

  // Ready is high at most every other cycle, so the word taken under it is seen before
  // ready can rise again. After the end word nothing is taken until the sequencer has left
  // the inbound phase, because the next words belong to the next iteration.
  always @(posedge clk) begin
    if (!rst_n) begin
      bnd_in_ready <= 1'b0;
      ready_previous <= 1'b0;
      in_write <= 2'd0;
      in_read <= 2'd0;
      end_received <= 1'b0;
      finished <= 1'b0;
      inbound_stop <= 1'b0;
      data_count <= 10'd0;
      inbound_end <= 1'b0;
      exchange_error <= 1'b0;
    end else begin
      bnd_in_ready <= inbound_enable && !bnd_in_ready && !end_received && !end_beat &&
                      {1'b0, in_count} + {2'd0, data_beat} < 3'd2;
      ready_previous <= bnd_in_ready;
      if (data_beat) in_write <= in_write + 2'd1;
      if (in_pop) in_read <= in_read + 2'd1;

      if (!inbound_enable) begin
        end_received <= 1'b0;
        finished <= 1'b0;
        data_count <= 10'd0;
      end else begin
        if (end_beat) begin
          end_received <= 1'b1;
          inbound_stop <= in_word_port[0];
        end
        if (finish) finished <= 1'b1;
        if (data_beat && !data_count[9]) data_count <= data_count + 10'd1;
      end

      inbound_end <= finish;
      exchange_error <= bad_beat || (finish && data_count != {1'b0, inbound_expected});
    end
  end

endmodule
