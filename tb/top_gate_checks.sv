// =============================================================================
// top_gate_checks.sv
// Pass clock gate checks of the top
// =============================================================================

// -----------------------------------------------------------------------------
// One gated group
// -----------------------------------------------------------------------------

// The gate is taken as closed in a cycle whose clock edge finds its enable
// low, which is what the latch of the cell holds through the high phase.
module top_gate_group #(
  parameter string NAME  = "group",
  parameter int    INDEX = -1
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic gate_open,
  input logic stage_valid,
  input logic loads
);

  longint cycles;
  longint closed;
  string  label;
  string  figure;

  initial begin
    label  = (INDEX < 0) ? NAME : $sformatf("%s %0d", NAME, INDEX);
    figure = (INDEX < 0) ? NAME : $sformatf("%s_%0d", NAME, INDEX);
  end

  always @(posedge clk) begin
    if (rst_n && !scan_en) begin
      cycles++;
      if (!gate_open) begin
        closed++;
      end
    end
  end

  a_valid_in_closed: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    !gate_open |-> !stage_valid)
    else $error("GATE %s: stage-valid bit set while the gate is closed", label);

  a_load_in_closed: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    !gate_open |-> !loads)
    else $error("GATE %s: the group loads while the gate is closed", label);

  a_open_in_reset: assert property (@(posedge clk)
    !rst_n |-> gate_open)
    else $error("GATE %s: the gate is closed during reset", label);

  // Figure lines, because the bench's verdict must stay its last other line
  final begin
    $display("FIGURE gate_%s_cycles %0d", figure, cycles);
    $display("FIGURE gate_%s_closed_cycles %0d", figure, closed);
  end

endmodule

// -----------------------------------------------------------------------------
// Residual update
// -----------------------------------------------------------------------------

module top_resid_gate_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       gate_open,
  input logic [9:0] pos_in,
  input logic [3:0] flush_in,
  input logic       win_new,
  input logic       f2_valid,
  input logic [5:0] lane_fill,
  input logic [5:0] credit,
  input logic [2:0] cov_credit,
  input logic       rd_valid,
  input logic       s1_valid,
  input logic       s2_valid,
  input logic       wd_valid,
  input logic       wr_valid,
  input logic       pass_start,
  input logic       shift_beat,
  input logic       shift_flush,
  input logic       shift_eval,
  input logic       issue,
  input logic       cov_pop,
  input logic       finishing
);

  top_gate_group #("u_resid") u_group (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .gate_open   (gate_open),
    .stage_valid (((pos_in != 10'd0) & (flush_in != 4'd15))
                  | win_new | f2_valid | (|lane_fill) | (|credit) | (|cov_credit)
                  | rd_valid | s1_valid | s2_valid | wd_valid | wr_valid),
    .loads       (pass_start | shift_beat | shift_flush | shift_eval | issue | cov_pop | finishing)
  );

endmodule

// -----------------------------------------------------------------------------
// Covariance
// -----------------------------------------------------------------------------

module top_cov_gate_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       gate_open,
  input logic [2:0] fill,
  input logic       busy,
  input logic       prod_valid,
  input logic       in_valid,
  input logic       pop
);

  top_gate_group #("u_cov") u_group (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .gate_open   (gate_open),
    .stage_valid ((|fill) | busy | prod_valid),
    .loads       (in_valid | pop)
  );

endmodule

// -----------------------------------------------------------------------------
// Solver
// -----------------------------------------------------------------------------

module top_solve_gate_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       gate_open,
  input logic [3:0] state,
  input logic       half,
  input logic       ld_valid,
  input logic       div_go,
  input logic       div_prep,
  input logic       div_busy,
  input logic       div_finish,
  input logic       op_valid,
  input logic       pp_valid,
  input logic       prod_valid,
  input logic       comb_valid,
  input logic       wb_valid,
  input logic       rinv_valid,
  input logic       start
);

  top_gate_group #("u_solve") u_group (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .gate_open   (gate_open),
    .stage_valid ((state != 4'd0) | half | ld_valid | div_go | div_prep | div_busy | div_finish
                  | op_valid | pp_valid | prod_valid | comb_valid | wb_valid | rinv_valid),
    .loads       (start)
  );

endmodule

// -----------------------------------------------------------------------------
// Bank data registers
// -----------------------------------------------------------------------------

// A bank's data register loads in the cycle after its SRAM was read, which
// this module sees at the SRAM's own pins.
module top_bank_gate_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic [7:0] gate_open,
  input logic [7:0] bank_enable,
  input logic [7:0] bank_write
);

  logic [7:0] was_read;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      was_read <= 8'd0;
    end else begin
      was_read <= bank_enable & ~bank_write;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    top_gate_group #("u_bank", b) u_group (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .gate_open   (gate_open[b]),
      .stage_valid (was_read[b]),
      .loads       (was_read[b])
    );
  end

endmodule

// -----------------------------------------------------------------------------
// Binds
// -----------------------------------------------------------------------------

bind top_resid top_resid_gate_checks u_gate_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_en     (scan_en),
  .gate_open   (u_pass_gate.enable),
  .pos_in      (pos_in),
  .flush_in    (flush_in),
  .win_new     (win_new),
  .f2_valid    (f2_valid),
  .lane_fill   (lane_fill),
  .credit      (credit),
  .cov_credit  (cov_credit),
  .rd_valid    (rd_valid),
  .s1_valid    (s1_valid),
  .s2_valid    (s2_valid),
  .wd_valid    (wd_valid),
  .wr_valid    (wr_valid),
  .pass_start  (pass_start),
  .shift_beat  (shift_beat),
  .shift_flush (shift_flush),
  .shift_eval  (shift_eval),
  .issue       (issue),
  .cov_pop     (cov_pop),
  .finishing   (drained & ~resid_done)
);

bind top_cov top_cov_gate_checks u_gate_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .gate_open  (u_pass_gate.enable),
  .fill       (fill),
  .busy       (busy),
  .prod_valid (prod_valid),
  .in_valid   (in_valid),
  .pop        (pop)
);

bind top_solve top_solve_gate_checks u_gate_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .gate_open  (u_pass_gate.enable),
  .state      (state),
  .half       (half),
  .ld_valid   (ld_valid),
  .div_go     (div_go),
  .div_prep   (div_prep),
  .div_busy   (div_busy),
  .div_finish (div_finish),
  .op_valid   (op_valid),
  .pp_valid   (pp_valid),
  .prod_valid (prod_valid),
  .comb_valid (comb_valid),
  .wb_valid   (wb_valid),
  .rinv_valid (rinv_valid),
  .start      (start)
);

bind top_bank top_bank_gate_checks u_gate_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_en     (scan_en),
  .gate_open   ({g_bank[7].u_gate.enable, g_bank[6].u_gate.enable,
                 g_bank[5].u_gate.enable, g_bank[4].u_gate.enable,
                 g_bank[3].u_gate.enable, g_bank[2].u_gate.enable,
                 g_bank[1].u_gate.enable, g_bank[0].u_gate.enable}),
  .bank_enable (bank_enable),
  .bank_write  (bank_write)
);
