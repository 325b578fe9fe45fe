// =============================================================================
// overload_probe.sv
// Period timing, drops, core resets and symbol words
// =============================================================================

module overload_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        smp_valid,
  input logic        smp_block,
  input logic        period_due,
  input logic [11:0] due_period,
  input logic        start_a,
  input logic [11:0] start_period,
  input logic        period_end,
  input logic [11:0] period,
  input logic        drop,
  input logic [11:0] drop_period,
  input logic        sym_valid,
  input logic        sym_ready,
  input logic [31:0] sym_data
);

  longint cycle;
  bit     was_out;
  bit     started;
  bit     own_due;
  int     position;
  int     block;

  // The drop rule is checked against the due times, so the probe counts the
  // samples itself and holds the due pulse of top_seq to sample 256
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (was_out) $display("OVERLOAD reset %0d", cycle);
      was_out  = 1'b0;
      started  = 1'b0;
      position = 0;
      block    = 0;
    end else begin
      was_out = 1'b1;
      own_due = 1'b0;

      if (smp_valid && (started || smp_block)) begin
        if (!started) begin
          started  = 1'b1;
          position = 0;
        end else if (position == 511) begin
          position = 0;
          block++;
        end else begin
          position++;
        end
        own_due = (block >= 1 && position == 256);
      end
      if (period_due !== own_due || (own_due && due_period != 12'(block - 1)))
        $error("period_due %0b for period %0d at cycle %0d, where the probe counts sample %0d of block %0d",
               period_due, due_period, cycle, position, block);

      if (period_due) $display("OVERLOAD due %0d %0d", due_period, cycle);
      if (start_a)    $display("OVERLOAD start %0d %0d", start_period, cycle);
      if (period_end) $display("OVERLOAD end %0d %0d", period, cycle);
      if (drop)       $display("OVERLOAD drop %0d", drop_period);
      if (sym_valid && sym_ready) $display("OVERLOAD symbol 0x%08x", sym_data);
    end
  end

endmodule

// The RTL of release 1.1.2 has no drop logic. Built with OVERLOAD_NO_DROP the
// probe reports no drop there, and a period that never ran shows in the
// timing lines alone.
bind eddy_pic overload_probe u_overload_probe (
  .clk          (clk),
  .rst_n        (core_rst_n),
  .smp_valid    (u_seq.smp_valid),
  .smp_block    (u_seq.smp_block),
  .period_due   (u_seq.period_due),
  .due_period   (u_seq.due_period),
  .start_a      (u_seq.start_a),
  .start_period (u_seq.start_period),
  .period_end   (u_seq.period_end),
  .period       (u_seq.ctl_period),
`ifdef OVERLOAD_NO_DROP
  .drop         (1'b0),
  .drop_period  (12'd0),
`else
  .drop         (u_seq.drop),
  .drop_period  (u_seq.pending_period),
`endif
  .sym_valid    (sym_valid),
  .sym_ready    (sym_ready),
  .sym_data     (sym_data)
);
