// One lane's copy of the solution vector: two 128x64 register files, bank = slot[7].
// Every lane's broadcast writes the bank of its slot, and the load port writes initial
// voltages while the solver is idle. Reads have a latency of two cycles: rd_en and rd_slot
// presented in cycle n are latched at the edge that ends cycle n, and rd_data is valid during
// cycle n+2 only. A read sees every write latched at the same edge or earlier.
module nsol_solution_copy #(
  parameter LANES = 2
) (
  input  wire                  clk,

  input  wire                  rd_en,
  input  wire [7:0]            rd_slot,
  output reg  [47:0]           rd_data,

  input  wire [LANES-1:0]      wr_en,
  input  wire [8*LANES-1:0]    wr_slot,
  input  wire [48*LANES-1:0]   wr_value,

  input  wire                  load_we,
  input  wire [7:0]            load_slot,
  input  wire [47:0]           load_value
);

  wire        bank_we    [0:1];
  wire [6:0]  bank_addr  [0:1];
  wire [47:0] bank_value [0:1];
  wire [63:0] bank_rdata [0:1];

  genvar k;
  generate
    for (k = 0; k < 2; k = k + 1) begin : g_bank
      // Lane k owns bank k at two lanes; a single lane writes both banks
      localparam SOURCE = (LANES == 1) ? 0 : k;

      wire [7:0]  close_slot  = wr_slot[8*SOURCE +: 8];
      wire        close_hit   = wr_en[SOURCE] && close_slot[7] == k;
      wire        load_hit    = load_we && load_slot[7] == k;

      assign bank_we[k]    = close_hit || load_hit;
      assign bank_addr[k]  = close_hit ? close_slot[6:0] : load_slot[6:0];
      assign bank_value[k] = close_hit ? wr_value[48*SOURCE +: 48] : load_value;
    end
  endgenerate

  nsol_rf_128x64 u_rf_bank0 (
    .clk     (clk),
    .rd_en   (rd_en && !rd_slot[7]),
    .rd_addr (rd_slot[6:0]),
    .rd_data (bank_rdata[0]),
    .wr_en   (bank_we[0]),
    .wr_addr (bank_addr[0]),
    .wr_data ({16'd0, bank_value[0]})
  );

  nsol_rf_128x64 u_rf_bank1 (
    .clk     (clk),
    .rd_en   (rd_en && rd_slot[7]),
    .rd_addr (rd_slot[6:0]),
    .rd_data (bank_rdata[1]),
    .wr_en   (bank_we[1]),
    .wr_addr (bank_addr[1]),
    .wr_data ({16'd0, bank_value[1]})
  );

  // Bypass
  // The macro output is undefined when the read and the write of one address are latched
  // at the same edge. We register the address match and the written word at that edge and
  // return the word from our own register, because the writer may already present its next
  // row to the macro in the following cycle.
  reg        read_bank;
  reg        bypass_hit;
  reg [47:0] bypass_value;

  always @(posedge clk) begin
    read_bank    <= rd_slot[7];
    bypass_hit   <= bank_we[rd_slot[7]] && bank_addr[rd_slot[7]] == rd_slot[6:0];
    bypass_value <= bank_value[rd_slot[7]];
  end

  // Output register
  always @(posedge clk) begin
    if (bypass_hit)
      rd_data <= bypass_value;
    else
      rd_data <= bank_rdata[read_bank][47:0];
  end

endmodule
