// =============================================================================
// rate_probe.sv
// Pass paths and drain losses against sample writes
// =============================================================================

module rate_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        start_a,
  input logic        start_b,
  input logic        pass_end,
  input logic [11:0] period,
  input logic [13:0] period_last,
  input logic [3:0]  eng_done,
  input logic [3:0]  resp_active,
  input logic        regen_ready,
  input logic        smp_write,
  input logic        lane_waiting,
  input logic        smp_issue_next,
  input logic [2:0]  smp_bank_next,
  input logic [2:0]  head_bank
);

  longint      cycle;
  longint      pass_start;
  longint      despread_end;
  longint      respread_end;
  int          beats_in_respread;
  int          beats_after;
  int          writes_in_respread;
  int          writes_after;
  int          lost_in_respread;
  int          lost_after;
  logic        respread_seen;
  logic        in_pass;
  logic        pass_b;
  logic        period_done;
  logic [11:0] period_ended;

  // A pass can end and the next start in one cycle, so the end is taken first
  always @(posedge clk) begin
    cycle++;

    // PERIOD_LAST loads in the cycle of the period's end
    if (period_done) $display("PROBE period %0d last %0d", period_ended, period_last);
    period_done = 1'b0;

    if (!rst_n) begin
      in_pass = 1'b0;
    end else begin
      if (in_pass) begin
        if (&eng_done && despread_end < 0 && cycle > pass_start + 3) despread_end = cycle;
        if (|resp_active) respread_seen = 1'b1;
        if (respread_seen && !(|resp_active) && respread_end < 0) respread_end = cycle;
        if (regen_ready) begin
          if (respread_end < 0) beats_in_respread++;
          else                  beats_after++;
        end
        if (smp_write) begin
          if (respread_end < 0) writes_in_respread++;
          else                  writes_after++;
        end
        if (lane_waiting && smp_issue_next && smp_bank_next == head_bank) begin
          if (respread_end < 0) lost_in_respread++;
          else                  lost_after++;
        end
        if (pass_end) begin
          in_pass = 1'b0;
          $display("PROBE pass %0d %s length %0d despread %0d respread %0d beats %0d %0d writes %0d %0d reads_lost %0d %0d",
                   period, pass_b ? "B" : "A", cycle - pass_start, despread_end - pass_start,
                   respread_end < 0 ? -1 : respread_end - pass_start,
                   beats_in_respread, beats_after, writes_in_respread, writes_after,
                   lost_in_respread, lost_after);
          period_done  = pass_b;
          period_ended = period;
        end
      end
      if (start_a || start_b) begin
        pass_start         = cycle;
        pass_b             = start_b;
        in_pass            = 1'b1;
        despread_end       = -1;
        respread_end       = -1;
        respread_seen      = 1'b0;
        beats_in_respread  = 0;
        beats_after        = 0;
        writes_in_respread = 0;
        writes_after       = 0;
        lost_in_respread   = 0;
        lost_after         = 0;
      end
    end
  end

endmodule

bind eddy_pic rate_probe u_rate_probe (
  .clk            (clk),
  .rst_n          (core_rst_n),
  .start_a        (u_seq.start_a),
  .start_b        (u_seq.start_b),
  .pass_end       (u_seq.pass_end),
  .period         (u_seq.ctl_period),
  .period_last    (u_seq.period_last),
  .eng_done       (ctl_done),
  .resp_active    ({u_engine3.resp_active, u_engine2.resp_active,
                    u_engine1.resp_active, u_engine0.resp_active}),
  .regen_ready    (regen_ready),
  .smp_write      (u_smp.write_valid),
  .lane_waiting   (u_resid.lane_fill[u_resid.issue_lane] != '0),
  .smp_issue_next (smp_issue_next),
  .smp_bank_next  (smp_bank_next),
  .head_bank      (u_resid.head_bank)
);
