// =============================================================================
// overload_probe.sv
// Period starts, respread beats and symbol words
// =============================================================================

module overload_probe (
  input logic             clk,
  input logic             rst_n,
  input logic             period_due,
  input logic [11:0]      due_period,
  input logic             start_a,
  input logic [11:0]      start_period,
  input logic             pass_end,
  input logic [1:0]       state,
  input logic [11:0]      period,
  input logic             regen_ready,
  input logic [3:0]       regen_valid,
  input logic [3:0][127:0] regen_data,
  input logic             sym_valid,
  input logic             sym_ready,
  input logic [31:0]      sym_data
);

  longint cycle;
  int     beats;
  int     nonzero;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      beats   = 0;
      nonzero = 0;
    end else begin
      if (regen_ready) begin
        beats++;
        for (int e = 0; e < 4; e++) begin
          if (regen_valid[e] && regen_data[e] != '0) begin
            nonzero++;
            break;
          end
        end
      end

      // The end of a pass comes before the start in the same cycle
      if (pass_end) begin
        $display("PROBE pass %0d %s beats %0d nonzero %0d", period, state == 2'd2 ? "B" : "A", beats, nonzero);
        beats   = 0;
        nonzero = 0;
      end
      if (period_due) $display("PROBE due %0d at %0d", due_period, cycle);
      if (start_a) $display("PROBE period %0d at %0d", start_period, cycle);
      if (sym_valid && sym_ready) $display("PROBE symbol %08x", sym_data);
    end
  end

endmodule

bind eddy_pic overload_probe u_overload_probe (
  .clk          (clk),
  .rst_n        (core_rst_n),
  .period_due   (u_seq.period_due),
  .due_period   (u_seq.due_period),
  .start_a      (u_seq.start_a),
  .start_period (u_seq.start_period),
  .pass_end     (u_seq.pass_end),
  .state        (u_seq.state),
  .period       (u_seq.ctl_period),
  .regen_ready  (regen_ready),
  .regen_valid  (regen_valid),
  .regen_data   (regen_data),
  .sym_valid    (sym_valid),
  .sym_ready    (sym_ready),
  .sym_data     (sym_data)
);
