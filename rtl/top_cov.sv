// =============================================================================
// top_cov.sv
// Spatial covariance of the updated residual
// =============================================================================

module top_cov #(
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              pass_busy,
  input  logic              clear,
  input  logic              enable,
  input  logic              in_valid,
  input  logic [63:0]       in_x,
  output logic              pop,
  output logic              idle,
  output logic [15:0][24:0] cov
);

  localparam int PW = $clog2(DEPTH);

  // ---------------------------------------------------------------------------
  // Pass clock
  // ---------------------------------------------------------------------------

  logic pass_clk;
  logic pass_enable;

  eddy_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (pass_enable),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  // ---------------------------------------------------------------------------
  // Input FIFO
  // ---------------------------------------------------------------------------

  // The sender holds a credit for every entry, so a push never finds it
  // full. DEPTH must be a power of two.
  logic [DEPTH-1:0][63:0] fifo_x;
  logic [PW-1:0]          write_ptr;
  logic [PW-1:0]          read_ptr;
  logic [PW:0]            fill;
  logic [63:0]            x_hold;
  logic [2:0]             phase;
  logic                   busy;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_x;

    eddy_clock_gate u_gate (
      .clk       (clk),
      .enable    ((in_valid & (write_ptr == PW'(i))) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_x <= 64'd0;
      end else begin
        entry_x <= in_x;
      end
    end

    assign fifo_x[i] = entry_x;
  end

  // The head moves to the operand register for its eight phases, and nothing
  // is taken before the solver has loaded the previous sum
  assign pop = enable & (fill != '0) & (~busy | (phase == 3'd7));

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
      x_hold    <= 64'd0;
      phase     <= 3'd0;
      busy      <= 1'b0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + PW'(1);
      end
      fill <= fill + (PW + 1)'(in_valid) - (PW + 1)'(pop);
      if (pop) begin
        read_ptr <= read_ptr + PW'(1);
        x_hold   <= fifo_x[read_ptr];
        busy     <= 1'b1;
        phase    <= 3'd0;
      end else if (busy) begin
        phase <= phase + 3'd1;
        busy  <= (phase != 3'd7);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operand select
  // ---------------------------------------------------------------------------

  // Terms in broadcast order: R00..R33, then I and Q of R01, R02, R03, R12,
  // R13, R23. Two terms are formed in each of eight cycles.
  logic [1:0][7:0] op_a;
  logic [1:0][7:0] op_b;
  logic [1:0][7:0] op_c;
  logic [1:0][7:0] op_d;

  function automatic logic [7:0] comp_i(input logic [63:0] x, input logic [1:0] a);
    return x[16 * a +: 8];
  endfunction

  function automatic logic [7:0] comp_q(input logic [63:0] x, input logic [1:0] a);
    return x[16 * a + 8 +: 8];
  endfunction

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      logic [3:0] term_index;
      logic [2:0] pair;
      logic [1:0] row;
      logic [1:0] col;
      term_index = {phase, 1'(j)};
      pair       = 3'((term_index - 4'd4) >> 1);
      case (pair)
        3'd0:    begin row = 2'd0; col = 2'd1; end
        3'd1:    begin row = 2'd0; col = 2'd2; end
        3'd2:    begin row = 2'd0; col = 2'd3; end
        3'd3:    begin row = 2'd1; col = 2'd2; end
        3'd4:    begin row = 2'd1; col = 2'd3; end
        default: begin row = 2'd2; col = 2'd3; end
      endcase
      if (term_index < 4'd4) begin
        op_a[j] = comp_i(x_hold, term_index[1:0]);
        op_b[j] = comp_i(x_hold, term_index[1:0]);
        op_c[j] = comp_q(x_hold, term_index[1:0]);
        op_d[j] = comp_q(x_hold, term_index[1:0]);
      end else if (!term_index[0]) begin
        op_a[j] = comp_i(x_hold, row);
        op_b[j] = comp_i(x_hold, col);
        op_c[j] = comp_q(x_hold, row);
        op_d[j] = comp_q(x_hold, col);
      end else begin
        op_a[j] = comp_q(x_hold, row);
        op_b[j] = comp_i(x_hold, col);
        op_c[j] = comp_i(x_hold, row);
        op_d[j] = comp_q(x_hold, col);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  logic             prod_valid;
  logic [2:0]       prod_phase;
  logic [1:0][15:0] prod_ab;
  logic [1:0][15:0] prod_cd;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
      prod_phase <= 3'd0;
      prod_ab    <= '0;
      prod_cd    <= '0;
    end else begin
      prod_valid <= busy;
      prod_phase <= phase;
      for (int j = 0; j < 2; j++) begin
        prod_ab[j] <= 16'($signed(op_a[j]) * $signed(op_b[j]));
        prod_cd[j] <= 16'($signed(op_c[j]) * $signed(op_d[j]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------

  logic [1:0][24:0] term;
  logic [1:0][24:0] acc_now;
  logic [1:0][24:0] acc_next;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      if (prod_phase >= 3'd2 && j == 1) begin
        term[j] = 25'($signed(prod_ab[j])) - 25'($signed(prod_cd[j]));
      end else begin
        term[j] = 25'($signed(prod_ab[j])) + 25'($signed(prod_cd[j]));
      end
      acc_now[j]  = cov[{prod_phase, 1'(j)}];
      acc_next[j] = acc_now[j] + term[j];
    end
  end

  // Each group of four terms is written on a gated clock of its own
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic             group_clk;
    logic [3:0][24:0] group_acc;

    eddy_clock_gate u_gate (
      .clk       (clk),
      .enable    (clear | (prod_valid & (prod_phase[2:1] == 2'(g))) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_acc <= '0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (clear) begin
            group_acc[k] <= 25'd0;
          end else if (prod_phase[0] == 1'(k / 2)) begin
            group_acc[k] <= acc_next[k % 2];
          end
        end
      end
    end

    assign cov[4 * g +: 4] = group_acc;
  end

  assign idle        = (fill == '0) & ~busy & ~prod_valid;
  assign pass_enable = pass_busy | ~idle | ~rst_n;

endmodule
