// =============================================================================
// top_bank.sv
// Eight sample banks with their data registers
// =============================================================================

module top_bank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pass_busy,
  input  logic [7:0]       bank_enable,
  input  logic [7:0]       bank_write,
  input  logic [7:0][8:0]  bank_addr,
  input  logic [7:0][63:0] bank_wdata,
  output logic [7:0][63:0] bank_data
);

  logic [7:0][63:0] bank_dout;
  logic [7:0]       read_pending;

  // DOUT arrives late in the cycle, so it feeds the data register alone
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic data_clk;

    eddy_sram_bank u_mem (
      .clk    (clk),
      .enable (bank_enable[b]),
      .write  (bank_write[b]),
      .addr   (bank_addr[b]),
      .wdata  (bank_wdata[b]),
      .rdata  (bank_dout[b])
    );

    // Read in flight
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending[b] <= 1'b0;
      end else begin
        read_pending[b] <= bank_enable[b] & ~bank_write[b];
      end
    end

    // Data register clock
    eddy_clock_gate u_gate (
      .clk       (clk),
      .enable    (pass_busy | read_pending[b] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_data[b] <= 64'd0;
      end else begin
        bank_data[b] <= bank_dout[b];
      end
    end
  end

endmodule
