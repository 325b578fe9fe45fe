// =============================================================================
// pass_end_probe.sv
// Symbol stalls that span an engine's pass end
// =============================================================================

module pass_end_probe (
  input logic clk,
  input logic rst_n,
  input logic ctl_done,
  input logic sym_valid,
  input logic sym_ready
);

  longint done_rises;
  longint stalled_rises;
  longint stalled_after;
  longint released;
  logic   done_q;
  logic   spanned;

  // A span starts with sym_valid held against sym_ready at the rise of
  // ctl_done, and ends when that word is taken
  always @(posedge clk) begin
    if (!rst_n) begin
      done_q  <= 1'b0;
      spanned <= 1'b0;
    end else begin
      done_q <= ctl_done;
      if (ctl_done && !done_q) begin
        done_rises++;
        if (sym_valid && !sym_ready) begin
          stalled_rises++;
          spanned <= 1'b1;
        end
      end
      if (spanned && ctl_done && done_q && sym_valid && !sym_ready) stalled_after++;
      if (spanned && sym_valid && sym_ready) begin
        released++;
        spanned <= 1'b0;
      end
    end
  end

  final $display("PROBE pass_end %m done %0d stalled_at_done %0d stalled_after %0d released %0d",
                 done_rises, stalled_rises, stalled_after, released);

endmodule

bind eddy_engine pass_end_probe u_pass_end_probe (
  .clk      (clk),
  .rst_n    (rst_n),
  .ctl_done (ctl_done),
  .sym_valid(sym_valid),
  .sym_ready(sym_ready)
);
