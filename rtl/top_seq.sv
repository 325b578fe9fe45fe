// =============================================================================
// top_seq.sv
// Flywheel, block count, pass timing and valid bits
// =============================================================================

module top_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic        smp_block,
  output logic        smp_accept,

  output logic        ctl_strobe,
  output logic [11:0] ctl_block,
  output logic        ctl_pass_start,
  output logic        ctl_pass_b,
  output logic [11:0] ctl_period,
  output logic        ctl_desp_valid,
  output logic        ctl_resp_valid,
  output logic [2:0]  ctl_slot,
  output logic [2:0]  resp_bank_block,

  input  logic [3:0]  eng_done,
  input  logic        resid_done,
  output logic        pass_busy,

  output logic        set_strobe_off,
  output logic        set_strobe_missing,
  output logic        set_overrun,
  output logic [13:0] period_max,
  output logic [13:0] period_last,
  output logic [11:0] period_drops
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] PASS_A = 2'd1;
  localparam logic [1:0] PASS_B = 2'd2;

  // ---------------------------------------------------------------------------
  // Flywheel
  // ---------------------------------------------------------------------------

  logic        started;
  logic        primed;
  logic [8:0]  count;
  logic [8:0]  count_next;
  logic        wrap;
  logic        open_block;
  logic [11:0] block_next;
  logic        period_due;
  logic [11:0] due_period;

  assign smp_accept = smp_valid & (started | smp_block);
  assign count_next = started ? count + 9'd1 : 9'd0;
  assign wrap       = started & (count_next == 9'd0);
  assign open_block = smp_accept & (wrap | ~started);
  assign block_next = started ? ctl_block + 12'd1 : 12'd0;

  // Period m is due with sample 256 of block m+1
  assign period_due = smp_accept & started & primed & (count_next == 9'd256);
  assign due_period = ctl_block - 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started            <= 1'b0;
      primed             <= 1'b0;
      count              <= 9'd0;
      ctl_block          <= 12'd0;
      ctl_strobe         <= 1'b0;
      set_strobe_off     <= 1'b0;
      set_strobe_missing <= 1'b0;
    end else begin
      ctl_strobe         <= open_block;
      set_strobe_off     <= smp_accept & started & smp_block & ~wrap;
      set_strobe_missing <= smp_accept & wrap & ~smp_block;
      if (smp_accept) begin
        started <= 1'b1;
        count   <= count_next;
      end
      if (open_block) begin
        ctl_block <= block_next;
      end
      if (smp_accept & wrap) begin
        primed <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank slot
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_slot <= 3'd0;
    end else begin
      ctl_slot <= ctl_slot + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Valid bits of the last eight blocks
  // ---------------------------------------------------------------------------

  logic [7:0]  valid_bits;
  logic [11:0] start_period;
  logic        start_a;
  logic        start_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_bits <= 8'd0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (start_a && start_period[2:0] == 3'(b)) begin
          valid_bits[b] <= 1'b1;
        end else if (open_block && block_next[2:0] == 3'(b)) begin
          valid_bits[b] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pass state
  // ---------------------------------------------------------------------------

  logic [1:0]  state;
  logic        pending;
  logic [11:0] pending_period;
  logic [1:0]  arm_count;
  logic        pass_end;
  logic        period_end;
  logic [11:0] period_b_minus_1;
  logic [11:0] period_a_minus_2;
  logic        drop;

  // Done flags of the previous pass are still high for a cycle after the start
  assign pass_end   = (state != IDLE) & arm_count[1] & (&eng_done) & resid_done;
  assign period_end = pass_end & (state == PASS_B);

  always_comb begin
    start_a      = 1'b0;
    start_b      = 1'b0;
    start_period = ctl_period;
    if (state == PASS_A && pass_end) begin
      start_b = 1'b1;
    end else if (state == IDLE || period_end) begin
      if (period_due) begin
        start_a      = 1'b1;
        start_period = due_period;
      end else if (pending) begin
        start_a      = 1'b1;
        start_period = pending_period;
      end
    end
  end

  assign period_a_minus_2 = start_period - 12'd2;
  assign period_b_minus_1 = start_period - 12'd1;
  // A waiting period is dropped when the next one falls due
  assign drop             = period_due & pending;

  // High from the cycle of the first pass start to the end of the period
  assign pass_busy = (state != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      pending         <= 1'b0;
      pending_period  <= 12'd0;
      arm_count       <= 2'd0;
      set_overrun     <= 1'b0;
      ctl_pass_start  <= 1'b0;
      ctl_pass_b      <= 1'b0;
      ctl_period      <= 12'd0;
      ctl_desp_valid  <= 1'b0;
      ctl_resp_valid  <= 1'b0;
      resp_bank_block <= 3'd0;
    end else begin
      ctl_pass_start <= start_a | start_b;
      set_overrun    <= 1'b0;

      if (start_a | start_b) begin
        arm_count <= 2'd0;
      end else if (!arm_count[1]) begin
        arm_count <= arm_count + 2'd1;
      end

      // a period that falls due during a pass waits for its end
      if (period_due && !start_a) begin
        pending        <= 1'b1;
        pending_period <= due_period;
        set_overrun    <= 1'b1;
      end else if (start_a) begin
        pending <= 1'b0;
      end

      if (start_a) begin
        state           <= PASS_A;
        ctl_pass_b      <= 1'b0;
        ctl_period      <= start_period;
        ctl_desp_valid  <= 1'b1;
        ctl_resp_valid  <= valid_bits[period_a_minus_2[2:0]] & valid_bits[period_b_minus_1[2:0]];
        resp_bank_block <= period_a_minus_2[2:0];
      end else if (start_b) begin
        state           <= PASS_B;
        ctl_pass_b      <= 1'b1;
        ctl_desp_valid  <= valid_bits[period_b_minus_1[2:0]];
        ctl_resp_valid  <= valid_bits[start_period[2:0]];
        resp_bank_block <= start_period[2:0];
      end else if (period_end) begin
        state <= IDLE;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dropped periods
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_drops <= 12'd0;
    end else if (drop && period_drops != 12'hFFF) begin
      period_drops <= period_drops + 12'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Period length
  // ---------------------------------------------------------------------------

  logic [13:0] period_count;
  logic        period_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= 14'd0;
    end else begin
      if (start_a) begin
        period_count <= 14'd0;
      end else if (period_count != 14'h3FFF) begin
        period_count <= period_count + 14'd1;
      end
    end
  end

  eddy_clock_gate u_period_gate (
    .clk       (clk),
    .enable    (period_end | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (period_clk)
  );

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      period_last <= 14'd0;
      period_max  <= 14'd0;
    end else begin
      period_last <= period_count;
      if (period_count > period_max) begin
        period_max <= period_count;
      end
    end
  end

endmodule
