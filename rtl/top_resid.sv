// =============================================================================
// top_resid.sv
// Drain join, pulse filter and residual update
// =============================================================================

module top_resid #(
  parameter int COV_DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              pass_busy,
  input  logic              pass_start,
  input  logic              resp_valid,
  input  logic [2:0]        resp_block,
  input  logic [2:0]        slot,

  input  logic [3:0]        regen_valid,
  input  logic [3:0][127:0] regen_data,
  output logic              regen_ready,

  input  logic              smp_issue_next,
  input  logic [2:0]        smp_bank_next,
  output logic              write_next,
  output logic [2:0]        write_bank_next,

  output logic              rd_valid,
  output logic [11:0]       rd_addr,
  output logic              wr_valid,
  output logic [11:0]       wr_addr,
  output logic [63:0]       wr_data,
  input  logic [7:0][63:0]  bank_data,

  output logic              cov_valid,
  output logic [63:0]       cov_x,
  input  logic              cov_pop,
  input  logic              cov_idle,
  output logic              resid_done
);

  localparam int BEATS      = 384;
  localparam int FLUSH      = 15;
  localparam int LANE_DEPTH = 3;
  localparam int Q_FIRST    = -7;
  localparam int COV_LAST   = 510;

  localparam int LW = $clog2(LANE_DEPTH + 1);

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
  // Join of the four drain streams
  // ---------------------------------------------------------------------------

  // A beat enters the window one position a cycle, and the engines hold it
  // until the second position is taken
  logic               half;
  logic [9:0]         pos_in;
  logic [3:0]         flush_in;
  logic signed [10:0] q_eval;
  logic               eval_lane;
  logic               flushing;
  logic               room;
  logic               shift_beat;
  logic               shift_flush;
  logic               shift_eval;
  logic               take_credit;
  logic [79:0]        pos_sum;
  logic [14:0][79:0]  window;
  logic [1:0][LW:0]   credit;
  logic [1:0]         lane_pop;

  // Positions q with q[1] = l live in banks of parity l, which the top owns
  // in every other cycle. Each lane holds credits for its queued and
  // in-flight filter outputs. Without a valid respread block the beats are
  // taken and dropped, so no bank word is written and the covariance stays 0.
  assign eval_lane   = q_eval[1];
  assign flushing    = (pos_in == 10'(2 * BEATS));
  assign room        = (credit[eval_lane] != (LW + 1)'(LANE_DEPTH));
  assign shift_beat  = room & (&regen_valid) & ~flushing;
  assign shift_flush = room & flushing & (flush_in != 4'(FLUSH));
  assign shift_eval  = shift_beat | (shift_flush & (flush_in != 4'(FLUSH - 1)));
  assign take_credit = shift_eval & resp_valid;
  assign regen_ready = shift_beat & half;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      pos_sum[10 * c +: 10] = 10'($signed(regen_data[0][64 * int'(half) + 8 * c +: 8]))
                            + 10'($signed(regen_data[1][64 * int'(half) + 8 * c +: 8]))
                            + 10'($signed(regen_data[2][64 * int'(half) + 8 * c +: 8]))
                            + 10'($signed(regen_data[3][64 * int'(half) + 8 * c +: 8]));
    end
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      half     <= 1'b0;
      pos_in   <= 10'd0;
      flush_in <= 4'd0;
      q_eval   <= 11'(Q_FIRST);
    end else if (pass_start) begin
      half     <= 1'b0;
      pos_in   <= 10'd0;
      flush_in <= 4'd0;
      q_eval   <= 11'(Q_FIRST);
    end else begin
      if (shift_beat) begin
        half   <= ~half;
        pos_in <= pos_in + 10'd1;
      end
      if (shift_flush) begin
        flush_in <= flush_in + 4'd1;
      end
      if (shift_eval) begin
        q_eval <= q_eval + 11'sd1;
      end
    end
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
    end else if (pass_start) begin
      credit <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        credit[l] <= credit[l] + (LW + 1)'(take_credit & (eval_lane == 1'(l)))
                               - (LW + 1)'(lane_pop[l]);
      end
    end
  end

  // Entry k holds U(p - k) after position p. The last flush position only
  // shifts, so that every pass starts from an empty window.
  logic window_clk;

  eddy_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (shift_beat | shift_flush | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= {window[13:0], shift_beat ? pos_sum : 80'd0};
    end
  end

  // ---------------------------------------------------------------------------
  // Pulse filter
  // ---------------------------------------------------------------------------

  logic              win_new;
  logic              win_lane;
  logic              f2_valid;
  logic              f2_lane;
  logic [7:0][20:0]  f2_near;
  logic [7:0][20:0]  f2_far;
  logic [7:0][8:0]   f3_r;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_new  <= 1'b0;
      win_lane <= 1'b0;
    end else begin
      win_new  <= take_credit & ~pass_start;
      win_lane <= eval_lane;
    end
  end

  // Taps 256, 161, -49, 24, -13 at offsets 0, 1, 3, 5, 7
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
      f2_lane  <= 1'b0;
      f2_near  <= '0;
      f2_far   <= '0;
    end else begin
      f2_valid <= win_new & ~pass_start;
      f2_lane  <= win_lane;
      if (win_new) begin
        for (int c = 0; c < 8; c++) begin
          logic signed [10:0] pair1;
          logic signed [10:0] pair3;
          logic signed [10:0] pair5;
          logic signed [10:0] pair7;
          pair1 = 11'($signed(window[6][10 * c +: 10])) + 11'($signed(window[8][10 * c +: 10]));
          pair3 = 11'($signed(window[4][10 * c +: 10])) + 11'($signed(window[10][10 * c +: 10]));
          pair5 = 11'($signed(window[2][10 * c +: 10])) + 11'($signed(window[12][10 * c +: 10]));
          pair7 = 11'($signed(window[0][10 * c +: 10])) + 11'($signed(window[14][10 * c +: 10]));
          f2_near[c] <= (21'($signed(window[7][10 * c +: 10])) <<< 8)
                      + 21'(pair1) * 21'sd161;
          f2_far[c]  <= 21'(pair5) * 21'sd24
                      - 21'(pair3) * 21'sd49
                      - 21'(pair7) * 21'sd13;
        end
      end
    end
  end

  // An r of 255 or more saturates every update, so r is held to 9 bits
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic signed [20:0] sum;
      sum = ($signed(f2_near[c]) + $signed(f2_far[c]) + 21'sd128) >>> 8;
      if (sum > 21'sd255) begin
        f3_r[c] = 9'sd255;
      end else if (sum < -21'sd255) begin
        f3_r[c] = -9'sd255;
      end else begin
        f3_r[c] = sum[8:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane queues
  // ---------------------------------------------------------------------------

  logic [1:0][LANE_DEPTH-1:0][71:0] lane_r;
  logic [1:0][LW-1:0]               lane_wptr;
  logic [1:0][LW-1:0]               lane_rptr;
  logic [1:0][LW:0]                 lane_fill;
  logic [1:0]                       lane_push;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign lane_push[l] = f2_valid & (f2_lane == 1'(l));

    for (genvar i = 0; i < LANE_DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [71:0] entry_r;

      eddy_clock_gate u_gate (
        .clk       (clk),
        .enable    ((lane_push[l] & (lane_wptr[l] == LW'(i))) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_r <= '0;
        end else begin
          entry_r <= f3_r;
        end
      end

      assign lane_r[l][i] = entry_r;
    end

    always_ff @(posedge pass_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_wptr[l] <= '0;
        lane_rptr[l] <= '0;
        lane_fill[l] <= '0;
      end else if (pass_start) begin
        lane_wptr[l] <= '0;
        lane_rptr[l] <= '0;
        lane_fill[l] <= '0;
      end else begin
        if (lane_push[l]) begin
          lane_wptr[l] <= (lane_wptr[l] == LW'(LANE_DEPTH - 1)) ? '0 : lane_wptr[l] + LW'(1);
        end
        if (lane_pop[l]) begin
          lane_rptr[l] <= (lane_rptr[l] == LW'(LANE_DEPTH - 1)) ? '0 : lane_rptr[l] + LW'(1);
        end
        lane_fill[l] <= lane_fill[l] + (LW + 1)'(lane_push[l]) - (LW + 1)'(lane_pop[l]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  // Lane 0 runs -7, -4, -3, 0, 1, 4, ... and lane 1 runs -6, -5, -2, -1, 2, ...
  logic [1:0][10:0]   q_lane;
  logic [2:0]         slot_next;
  logic               issue_lane;
  logic signed [10:0] head_q;
  logic [11:0]        head_addr;
  logic [2:0]         head_bank;
  logic               head_cov;
  logic [2:0]         cov_credit;
  logic               issue;

  logic               wd_valid;
  logic [11:0]        wd_addr;
  logic [63:0]        wd_data;
  logic               wd_cov;

  assign slot_next  = slot + 3'd1;
  assign issue_lane = slot_next[0];
  assign head_q     = $signed(q_lane[issue_lane]);
  assign head_addr  = {resp_block, 9'd0} + 12'(head_q);
  assign head_bank  = head_addr[3:1];
  assign head_cov   = ~head_q[0] & (head_q >= 11'sd0) & (head_q <= $signed(11'(COV_LAST)));

  // The sample FIFO goes first, and a read waits while a residual write holds
  // its bank
  assign issue = (lane_fill[issue_lane] != '0)
               & ~(smp_issue_next & (smp_bank_next == head_bank))
               & ~(wd_valid & (wd_addr[3:1] == head_bank))
               & ~(head_cov & (cov_credit == 3'(COV_DEPTH)));

  assign lane_pop = {issue & issue_lane, issue & ~issue_lane};

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      q_lane <= {11'(Q_FIRST + 1), 11'(Q_FIRST)};
    end else if (pass_start) begin
      q_lane <= {11'(Q_FIRST + 1), 11'(Q_FIRST)};
    end else if (issue) begin
      q_lane[issue_lane] <= q_lane[issue_lane] + (head_q[0] ? 11'd3 : 11'd1);
    end
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_credit <= 3'd0;
    end else begin
      cov_credit <= cov_credit + 3'(issue & head_cov) - 3'(cov_pop);
    end
  end

  logic               s0_cov;
  logic [7:0][8:0]    s0_r;
  logic               s1_valid;
  logic [11:0]        s1_addr;
  logic               s1_cov;
  logic [7:0][8:0]    s1_r;
  logic               s2_valid;
  logic [11:0]        s2_addr;
  logic               s2_cov;
  logic [7:0][8:0]    s2_r;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_addr  <= 12'd0;
      s0_cov   <= 1'b0;
      s0_r     <= '0;
    end else begin
      rd_valid <= issue;
      if (issue) begin
        rd_addr <= head_addr;
        s0_cov  <= head_cov;
        s0_r    <= lane_r[issue_lane][lane_rptr[issue_lane]];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Update and write
  // ---------------------------------------------------------------------------

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_addr  <= 12'd0;
      s1_cov   <= 1'b0;
      s1_r     <= '0;
      s2_valid <= 1'b0;
      s2_addr  <= 12'd0;
      s2_cov   <= 1'b0;
      s2_r     <= '0;
    end else begin
      s1_valid <= rd_valid;
      s2_valid <= s1_valid;
      if (rd_valid) begin
        s1_addr <= rd_addr;
        s1_cov  <= s0_cov;
        s1_r    <= s0_r;
      end
      if (s1_valid) begin
        s2_addr <= s1_addr;
        s2_cov  <= s1_cov;
        s2_r    <= s1_r;
      end
    end
  end

  logic [63:0] x_old;
  logic [63:0] x_new;

  assign x_old = bank_data[s2_addr[3:1]];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic signed [9:0] diff;
      diff = 10'($signed(x_old[8 * c +: 8])) - 10'($signed(s2_r[c]));
      if (diff > 10'sd127) begin
        x_new[8 * c +: 8] = 8'sd127;
      end else if (diff < -10'sd127) begin
        x_new[8 * c +: 8] = -8'sd127;
      end else begin
        x_new[8 * c +: 8] = diff[7:0];
      end
    end
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      wd_valid <= 1'b0;
      wd_addr  <= 12'd0;
      wd_data  <= 64'd0;
      wd_cov   <= 1'b0;
      wr_valid <= 1'b0;
      wr_addr  <= 12'd0;
      wr_data  <= 64'd0;
    end else begin
      wd_valid <= s2_valid;
      wd_cov   <= s2_valid & s2_cov;
      wr_valid <= wd_valid;
      if (s2_valid) begin
        wd_addr <= s2_addr;
        wd_data <= x_new;
      end
      if (wd_valid) begin
        wr_addr <= wd_addr;
        wr_data <= wd_data;
      end
    end
  end

  assign write_next      = wd_valid;
  assign write_bank_next = wd_addr[3:1];
  assign cov_valid       = wd_cov;
  assign cov_x           = wd_data;

  // ---------------------------------------------------------------------------
  // Pass clock enable
  // ---------------------------------------------------------------------------

  // The window holds positions from the first beat until the flush, and the
  // credits count every filter output from the window to the read issue
  logic window_open;
  logic finishing;
  logic drained;

  assign window_open = (pos_in != 10'd0) & (flush_in != 4'(FLUSH));
  assign finishing   = drained & ~resid_done;
  assign pass_enable = pass_busy | ~rst_n | window_open | (credit != '0)
                     | rd_valid | s1_valid | s2_valid | wd_valid | wr_valid
                     | (cov_credit != 3'd0) | finishing;

  // ---------------------------------------------------------------------------
  // Pass end
  // ---------------------------------------------------------------------------

  // The pass ends once the last position is written and the covariance has
  // taken every sample, so the next solve sees a complete sum
  assign drained = (flush_in == 4'(FLUSH)) & (credit == '0) & (cov_credit == 3'd0)
                 & ~f2_valid & ~rd_valid & ~s1_valid & ~s2_valid & ~wd_valid & ~wr_valid
                 & cov_idle;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      resid_done <= 1'b0;
    end else if (pass_start) begin
      resid_done <= 1'b0;
    end else if (drained) begin
      resid_done <= 1'b1;
    end
  end

endmodule
