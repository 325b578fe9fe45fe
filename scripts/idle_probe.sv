// =============================================================================
// idle_probe.sv
// Clock gate and SRAM enable counts in idle cycles
// =============================================================================

// Whole periods from this one on are counted; the earlier ones still fill the pipeline
`define PROBE_FROM 4
`define PROBE_SEQ eddy_pic_tb.dut.u_seq

// -----------------------------------------------------------------------------
// Period lengths
// -----------------------------------------------------------------------------

module idle_probe_phase (input logic clk);

  longint busy, idle, total_busy, total_idle, run_cycles, run_idle;
  int     periods;
  bit     started;

  always @(posedge clk) begin
    if (`PROBE_SEQ.rst_n) begin
      run_cycles++;
      if (`PROBE_SEQ.state == 2'd0) run_idle++;
    end
    if (`PROBE_SEQ.ctl_pass_start && !`PROBE_SEQ.ctl_pass_b) begin
      if (started) begin
        $display("PROBE period %0d busy %0d idle %0d", periods, busy, idle);
        if (periods >= `PROBE_FROM) begin
          total_busy += busy;
          total_idle += idle;
        end
        periods++;
      end
      started = 1'b1;
      busy = 0;
      idle = 0;
    end
    if (started) begin
      if (`PROBE_SEQ.state == 2'd0) idle++;
      else busy++;
    end
  end

  final begin
    $display("PROBE window periods %0d busy %0d idle %0d", periods - `PROBE_FROM, total_busy, total_idle);
    $display("PROBE run cycles %0d idle %0d", run_cycles, run_idle);
  end

endmodule

// -----------------------------------------------------------------------------
// One enable, counted in idle and busy cycles of whole periods
// -----------------------------------------------------------------------------

module idle_probe_enable #(
  parameter string KIND = "gate",
  parameter string PORT = "enable"
) (
  input logic clk,
  input logic enable
);

  longint idle_open, busy_open, idle_rises, open_idle, open_busy, rises;
  int     periods;
  bit     started;
  logic   last;

  always @(posedge clk) begin
    if (`PROBE_SEQ.ctl_pass_start && !`PROBE_SEQ.ctl_pass_b) begin
      if (started) begin
        if (periods >= `PROBE_FROM) begin
          idle_open  += open_idle;
          busy_open  += open_busy;
          idle_rises += rises;
        end
        periods++;
      end
      started   = 1'b1;
      open_idle = 0;
      open_busy = 0;
      rises     = 0;
    end
    if (enable === 1'b1) begin
      if (`PROBE_SEQ.state == 2'd0) begin
        open_idle++;
        if (last !== 1'b1) rises++;
      end else begin
        open_busy++;
      end
    end
    last <= enable;
  end

  final $display("PROBE %s %m %s idle %0d busy %0d idle_rises %0d", KIND, PORT, idle_open, busy_open, idle_rises);

endmodule

// -----------------------------------------------------------------------------
// Engine phase against the top's pass state
// -----------------------------------------------------------------------------

module idle_probe_engine (
  input logic       clk,
  input logic [3:0] phase
);

  longint waiting, working;

  // P_IDLE is 0 and P_DONE is 9: the engine has no pass in hand
  always @(posedge clk) begin
    if (`PROBE_SEQ.state != 2'd0 && (phase == 4'd9 || phase == 4'd0)) waiting++;
    if (`PROBE_SEQ.state == 2'd0 && phase != 4'd9 && phase != 4'd0) working++;
  end

  final $display("PROBE engine %m busy_waiting %0d idle_working %0d", waiting, working);

endmodule

bind top_seq idle_probe_phase u_idle_phase (.clk(clk));
bind eddy_clock_gate idle_probe_enable #("gate", "enable") u_idle_gate (.clk(clk), .enable(enable | scan_en));
bind eddy_sram_ring idle_probe_enable #("sram", "A_MEN") u_idle_a (.clk(clk), .enable(a_read));
bind eddy_sram_ring idle_probe_enable #("sram", "B_MEN") u_idle_b (.clk(clk), .enable(b_enable));
bind eddy_sram_ring idle_probe_enable #("sram", "B_WEN") u_idle_bw (.clk(clk), .enable(b_enable & b_write));
bind eddy_sram_state idle_probe_enable #("sram", "A_MEN") u_idle_a (.clk(clk), .enable(enable));
bind eddy_sram_state idle_probe_enable #("sram", "A_WEN") u_idle_aw (.clk(clk), .enable(enable & write));
bind eddy_sram_bank idle_probe_enable #("sram", "A_MEN") u_idle_a (.clk(clk), .enable(enable));
bind eddy_sram_bank idle_probe_enable #("sram", "A_WEN") u_idle_aw (.clk(clk), .enable(enable & write));
bind eng_seq idle_probe_engine u_idle_engine (.clk(clk), .phase(phase));
