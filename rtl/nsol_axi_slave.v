// AXI4-Lite slave on aclk. It accepts one access at a time, passes it to the register file
// on clk as a request held for one aclk cycle, and returns the core's response. The core
// picks the request up in the clk cycle that ends on an aclk edge (it finds that cycle from
// aclk_phase) and holds its response for two clk cycles, so exactly one aclk edge sees it.
// While the core is in reset no access is accepted, and an access already accepted then
// completes with SLVERR.
module nsol_axi_slave (
  input  wire        aclk,
  input  wire        rst_n,

  input  wire [11:0] s_axi_awaddr,
  input  wire        s_axi_awvalid,
  output reg         s_axi_awready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  output reg         s_axi_wready,
  output reg  [1:0]  s_axi_bresp,
  output reg         s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [11:0] s_axi_araddr,
  input  wire        s_axi_arvalid,
  output reg         s_axi_arready,
  output reg  [31:0] s_axi_rdata,
  output reg  [1:0]  s_axi_rresp,
  output reg         s_axi_rvalid,
  input  wire        s_axi_rready,
  output reg         irq,

  output reg         aclk_phase,
  output reg         request,
  output reg         request_write,
  output reg  [9:0]  request_address,
  output reg  [23:0] request_wdata,
  output reg  [2:0]  request_wstrb,
  input  wire        response,
  input  wire [31:0] response_data,
  input  wire        core_rst_n,
  input  wire        irq_request
);

  localparam [1:0] OKAY = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] WRITE_ACCEPT = 3'd1;
  localparam [2:0] READ_ACCEPT = 3'd2;
  localparam [2:0] WAIT_CORE = 3'd3;
  localparam [2:0] WRITE_RESPONSE = 3'd4;
  localparam [2:0] READ_RESPONSE = 3'd5;
  localparam [2:0] WRITE_CHECK = 3'd6;
  localparam [2:0] READ_CHECK = 3'd7;

  // port registers, no register has bits in byte 3
  reg [9:0]  awaddr_port;
  reg        awvalid_port;
  reg [23:0] wdata_port;
  reg [2:0]  wstrb_port;
  reg        wvalid_port;
  reg [9:0]  araddr_port;
  reg        arvalid_port;

  always @(posedge aclk) begin
    awaddr_port <= s_axi_awaddr[11:2];
    awvalid_port <= s_axi_awvalid;
    wdata_port <= s_axi_wdata[23:0];
    wstrb_port <= s_axi_wstrb[2:0];
    wvalid_port <= s_axi_wvalid;
    araddr_port <= s_axi_araddr[11:2];
    arvalid_port <= s_axi_arvalid;
  end

  reg [2:0] state;

  // core_rst_n comes from a clk flop and is used here directly, a plain one-period path
  wire core_ready = core_rst_n;

  // Ready is raised for one cycle after the registered valid was seen with ready low. A
  // master in reset can drop valid before that edge, so the access goes to the core only
  // one edge later, once the port registers show valid still high at the ready edge, and
  // with the address and data of that edge.
  wire write_handshake = state == WRITE_CHECK && awvalid_port && wvalid_port;
  wire read_handshake = state == READ_CHECK && arvalid_port;

  // The ready inputs of B and R feed their valid flops directly, because a registered ready
  // could not drop valid in time.
  always @(posedge aclk) begin
    if (!rst_n) begin
      state <= IDLE;
      aclk_phase <= 1'b0;
      irq <= 1'b0;
      request <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
    end else begin
      aclk_phase <= !aclk_phase;
      irq <= irq_request;

      case (state)
        IDLE: begin
          if (core_ready && awvalid_port && wvalid_port) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= WRITE_ACCEPT;
          end else if (core_ready && arvalid_port) begin
            s_axi_arready <= 1'b1;
            state <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          state <= WRITE_CHECK;
        end

        WRITE_CHECK: begin
          if (!write_handshake) begin
            state <= IDLE;
          end else if (core_ready) begin
            request <= 1'b1;
            state <= WAIT_CORE;
          end else begin
            s_axi_bresp <= SLVERR;
            s_axi_bvalid <= 1'b1;
            state <= WRITE_RESPONSE;
          end
        end

        READ_ACCEPT: begin
          s_axi_arready <= 1'b0;
          state <= READ_CHECK;
        end

        READ_CHECK: begin
          if (!read_handshake) begin
            state <= IDLE;
          end else if (core_ready) begin
            request <= 1'b1;
            state <= WAIT_CORE;
          end else begin
            s_axi_rresp <= SLVERR;
            s_axi_rvalid <= 1'b1;
            state <= READ_RESPONSE;
          end
        end

        WAIT_CORE: begin
          request <= 1'b0;
          if (!core_ready || response) begin
            if (request_write) begin
              s_axi_bresp <= core_ready ? OKAY : SLVERR;
              s_axi_bvalid <= 1'b1;
              state <= WRITE_RESPONSE;
            end else begin
              s_axi_rresp <= core_ready ? OKAY : SLVERR;
              s_axi_rvalid <= 1'b1;
              state <= READ_RESPONSE;
            end
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request fields from the handshake edge, held until the next access
  always @(posedge aclk) begin
    if (write_handshake) begin
      request_write <= 1'b1;
      request_address <= awaddr_port;
      request_wdata <= wdata_port;
      request_wstrb <= wstrb_port;
    end else if (read_handshake) begin
      request_write <= 1'b0;
      request_address <= araddr_port;
    end
  end

  // read data, zero on SLVERR
  always @(posedge aclk) begin
    if (read_handshake) begin
      s_axi_rdata <= 32'd0;
    end else if (state == WAIT_CORE && core_ready && response && !request_write) begin
      s_axi_rdata <= response_data;
    end
  end

endmodule
