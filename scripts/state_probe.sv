// =============================================================================
// state_probe.sv
// State SRAM load and pass-start preload per engine
// =============================================================================

// P_DESPREAD of eng_seq
`define PROBE_DESPREAD 4'd5

module state_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       pass_start,
  input logic       mem_enable,
  input logic       load_busy,
  input logic       resp_setup,
  input logic [3:0] phase
);

  // Busiest windows in the despread phase: 8 cycles are one finger-segment,
  // 64 cycles one round of segments, which holds a symbol of SF 8
  logic [63:0] window;
  logic [63:0] window_next;
  int          busiest;
  int          busiest_round;
  longint     despread_cycles;
  longint     despread_access;
  longint     cycles;
  longint     access;

  // Preload, from the pass start to the end of its reads and writes
  int         preload;
  int         preload_max;
  int         preload_min;
  int         passes;
  bit         loading;

  // Respread start, from the pass start to its setup cycle
  int         wait_count;
  int         wait_min;
  int         wait_max;
  bit         waiting;

  assign window_next = {window[62:0], mem_enable === 1'b1};

  initial begin
    busiest       = 0;
    busiest_round = 0;
    window        = '0;
    preload_max = 0;
    preload_min = 1 << 30;
    wait_min    = 1 << 30;
    wait_max    = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles++;
      if (mem_enable === 1'b1) access++;

      window <= window_next;
      if (phase == `PROBE_DESPREAD) begin
        despread_cycles++;
        if (mem_enable === 1'b1) despread_access++;
        if ($countones(window_next[7:0]) > busiest) busiest = $countones(window_next[7:0]);
        if ($countones(window_next) > busiest_round) busiest_round = $countones(window_next);
      end

      if (pass_start === 1'b1) begin
        waiting    = 1'b1;
        wait_count = 0;
      end else if (waiting) begin
        wait_count++;
        if (resp_setup === 1'b1) begin
          waiting = 1'b0;
          if (wait_count > wait_max) wait_max = wait_count;
          if (wait_count < wait_min) wait_min = wait_count;
        end
      end

      if (pass_start === 1'b1) begin
        loading = 1'b1;
        preload = 0;
      end else if (loading) begin
        preload++;
        if (load_busy !== 1'b1) begin
          loading = 1'b0;
          passes++;
          if (preload > preload_max) preload_max = preload;
          if (preload < preload_min) preload_min = preload;
        end
      end
    end
  end

  final begin
    $display("PROBE state %m passes %0d preload_min %0d preload_max %0d respread_start_min %0d respread_start_max %0d",
             passes, preload_min, preload_max, wait_min, wait_max);
    $display("PROBE state %m busiest_8 %0d busiest_64 %0d despread_access %0d despread_cycles %0d access %0d cycles %0d",
             busiest, busiest_round, despread_access, despread_cycles, access, cycles);
  end

endmodule

bind eddy_engine state_probe u_state_probe (
  .clk       (clk),
  .rst_n     (rst_n),
  .pass_start(ctl_pass_start),
  .mem_enable(u_state.mem_enable),
  .load_busy (u_state.load_busy),
  .resp_setup(u_respread.setup),
  .phase     (u_seq.phase)
);
