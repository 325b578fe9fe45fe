// =============================================================================
// top_xbar.sv
// Bank crossbar, ingress and return registers
// =============================================================================

module top_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       slot,

  input  logic [3:0]       req_valid,
  input  logic [3:0][11:0] req_addr,
  output logic [3:0]       rsp_valid,
  output logic [3:0][63:0] rsp_data,

  input  logic             smp_valid,
  input  logic [11:0]      smp_addr,
  input  logic [63:0]      smp_data,
  input  logic             wr_valid,
  input  logic [11:0]      wr_addr,
  input  logic [63:0]      wr_data,
  input  logic             rd_valid,
  input  logic [11:0]      rd_addr,

  output logic [7:0]       bank_enable,
  output logic [7:0]       bank_write,
  output logic [7:0][8:0]  bank_addr,
  output logic [7:0][63:0] bank_wdata,
  input  logic [7:0][63:0] bank_data
);

  // ---------------------------------------------------------------------------
  // Ingress registers
  // ---------------------------------------------------------------------------

  logic [3:0]       in_valid;
  logic [3:0][11:0] in_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 4'd0;
      in_addr  <= '0;
    end else begin
      in_valid <= req_valid;
      in_addr  <= req_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Owner select
  // ---------------------------------------------------------------------------

  logic [7:0][3:0] eng_hit;
  logic [7:0]      smp_hit;
  logic [7:0]      wr_hit;
  logic [7:0]      rd_hit;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int e = 0; e < 4; e++) begin
        eng_hit[b][e] = in_valid[e] & (in_addr[e][3:1] == 3'(b));
      end
      smp_hit[b] = smp_valid & (smp_addr[3:1] == 3'(b));
      wr_hit[b]  = wr_valid & (wr_addr[3:1] == 3'(b));
      rd_hit[b]  = rd_valid & (rd_addr[3:1] == 3'(b));
    end
  end

  // Each cycle the top can read one bank, write the residual to a second and
  // write a sample to a third
  logic [7:0]      engine_owned;
  logic [7:0][1:0] owner;

  // In pin cycle t+1 engine e holds bank (t + 2e) mod 8
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      engine_owned[b] = (3'(b) & 3'd1) != (slot & 3'd1);
      owner[b]        = 2'((3'(b) - slot + 3'd1) >> 1);
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (engine_owned[b]) begin
        bank_enable[b] = in_valid[owner[b]];
        bank_write[b]  = 1'b0;
        bank_addr[b]   = {in_addr[owner[b]][11:4], in_addr[owner[b]][0]};
      end else if (rd_hit[b]) begin
        bank_enable[b] = 1'b1;
        bank_write[b]  = 1'b0;
        bank_addr[b]   = {rd_addr[11:4], rd_addr[0]};
      end else if (wr_hit[b]) begin
        bank_enable[b] = 1'b1;
        bank_write[b]  = 1'b1;
        bank_addr[b]   = {wr_addr[11:4], wr_addr[0]};
      end else begin
        bank_enable[b] = smp_hit[b];
        bank_write[b]  = 1'b1;
        bank_addr[b]   = {smp_addr[11:4], smp_addr[0]};
      end
      bank_wdata[b] = wr_hit[b] ? wr_data : smp_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Return rotation
  // ---------------------------------------------------------------------------

  // Data of request cycle t sits in the bank data registers in cycle t+3
  logic [2:0]       rotate;
  logic [3:0][63:0] pick_odd;
  logic [3:0][63:0] pick_pair;
  logic [3:0][63:0] pick_quad;
  logic [3:0]       valid_2;
  logic [3:0]       valid_3;

  assign rotate = slot + 3'd5;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pick_odd[k] = rotate[0] ? bank_data[2 * k + 1] : bank_data[2 * k];
    end
    for (int k = 0; k < 4; k++) begin
      pick_pair[k] = rotate[1] ? pick_odd[(k + 1) % 4] : pick_odd[k];
    end
    for (int k = 0; k < 4; k++) begin
      pick_quad[k] = rotate[2] ? pick_pair[(k + 2) % 4] : pick_pair[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2   <= 4'd0;
      valid_3   <= 4'd0;
      rsp_valid <= 4'd0;
      rsp_data  <= '0;
    end else begin
      valid_2   <= in_valid;
      valid_3   <= valid_2;
      rsp_valid <= valid_3;
      rsp_data  <= pick_quad;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The reset is unknown for two cycles at power-up, until its synchronizer
  // has taken the assertion, so the checks wait for a known release

  for (genvar b = 0; b < 8; b++) begin : g_check
    a_one_owner: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $onehot0({eng_hit[b], smp_hit[b], wr_hit[b], rd_hit[b]}));
  end

  for (genvar e = 0; e < 4; e++) begin : g_slot
    a_engine_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      req_valid[e] |-> (req_addr[e][3:1] == 3'(slot + 3'(2 * e))));
  end

  a_top_parity: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ((!smp_valid || smp_addr[1] == slot[0]) &&
     (!wr_valid || wr_addr[1] == slot[0]) &&
     (!rd_valid || rd_addr[1] == slot[0])));

endmodule
