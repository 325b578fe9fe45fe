// =============================================================================
// top_resid.sv
// Drain join, pulse filter and residual update
// =============================================================================

module top_resid (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              pass_start,
  input  logic [2:0]        resp_block,
  input  logic              join_enable,
  input  logic [2:0]        slot,

  input  logic [3:0]        regen_valid,
  input  logic [3:0][127:0] regen_data,
  output logic              regen_ready,

  input  logic              smp_issue_next,
  input  logic [2:0]        smp_bank_next,
  output logic              write_next,

  output logic              rd_valid,
  output logic [11:0]       rd_addr,
  output logic              wr_valid,
  output logic [11:0]       wr_addr,
  output logic [63:0]       wr_data,
  input  logic [7:0][63:0]  bank_data,

  output logic              cov_valid,
  output logic [63:0]       cov_x,
  output logic              resid_done
);

  localparam int BEATS     = 384;
  localparam int FLUSH     = 15;
  localparam int R_DEPTH   = 4;
  localparam int Q_FIRST   = -7;
  localparam int Q_LAST    = 774;
  localparam int COV_LAST  = 510;

  // ---------------------------------------------------------------------------
  // Join of the four drain streams
  // ---------------------------------------------------------------------------

  // A beat enters the window one position at a time, and the engines hold it
  // until the second position is taken
  logic              half;
  logic [9:0]        pos_in;
  logic [3:0]        flush_in;
  logic              room;
  logic              shift_beat;
  logic              shift_flush;
  logic              shift_eval;
  logic [79:0]       pos_sum;
  logic [14:0][79:0] window;
  logic              win_new;
  logic              sub_high;
  logic [2:0]        r_fill;
  logic              f1_valid;
  logic              f2_valid;

  // The filter takes two cycles a position, four components in each
  assign room        = ~win_new
                     & (3'(r_fill) + 3'(f1_valid) + 3'(f2_valid) < 3'(R_DEPTH));
  assign shift_beat  = room & join_enable & (&regen_valid) & (pos_in != 10'(2 * BEATS));
  assign shift_flush = room & (pos_in == 10'(2 * BEATS)) & (flush_in != 4'(FLUSH));
  assign shift_eval  = shift_beat | (shift_flush & (flush_in != 4'(FLUSH - 1)));
  assign regen_ready = shift_beat & half;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      pos_sum[10 * c +: 10] = 10'($signed(regen_data[0][64 * int'(half) + 8 * c +: 8]))
                            + 10'($signed(regen_data[1][64 * int'(half) + 8 * c +: 8]))
                            + 10'($signed(regen_data[2][64 * int'(half) + 8 * c +: 8]))
                            + 10'($signed(regen_data[3][64 * int'(half) + 8 * c +: 8]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half     <= 1'b0;
      pos_in   <= 10'd0;
      flush_in <= 4'd0;
      win_new  <= 1'b0;
      sub_high <= 1'b0;
    end else if (pass_start) begin
      half     <= 1'b0;
      pos_in   <= 10'd0;
      flush_in <= 4'd0;
      win_new  <= 1'b0;
      sub_high <= 1'b0;
    end else begin
      win_new  <= shift_eval;
      sub_high <= win_new;
      if (shift_beat) begin
        half   <= ~half;
        pos_in <= pos_in + 10'd1;
      end
      if (shift_flush) begin
        flush_in <= flush_in + 4'd1;
      end
    end
  end

  // Entry k holds U(p - k) after position p. The last flush position only
  // shifts, so that every pass starts from an empty window.
  logic window_clk;

  eddy_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (shift_beat | shift_flush),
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

  logic [3:0][9:0]   f1_center;
  logic [3:0][10:0]  f1_pair1;
  logic [3:0][10:0]  f1_pair3;
  logic [3:0][10:0]  f1_pair5;
  logic [3:0][10:0]  f1_pair7;
  logic              f1_high;
  logic [3:0][20:0]  f2_near;
  logic [3:0][20:0]  f2_far;
  logic              f2_high;
  logic [3:0][9:0]   f3_part;
  logic [3:0][9:0]   f3_low;
  logic [7:0][9:0]   f3_r;
  logic              f3_push;
  logic              sub_now;
  logic [2:0]        sub_base;

  assign sub_now  = win_new | sub_high;
  assign sub_base = sub_high ? 3'd4 : 3'd0;

  // Taps 256, 161, -49, 24, -13 at offsets 0, 1, 3, 5, 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid  <= 1'b0;
      f1_high   <= 1'b0;
      f1_center <= '0;
      f1_pair1  <= '0;
      f1_pair3  <= '0;
      f1_pair5  <= '0;
      f1_pair7  <= '0;
    end else begin
      f1_valid <= sub_now & ~pass_start;
      f1_high  <= sub_high;
      for (int c = 0; c < 4; c++) begin
        f1_center[c] <= window[7][10 * (sub_base + 3'(c)) +: 10];
        f1_pair1[c]  <= 11'($signed(window[6][10 * (sub_base + 3'(c)) +: 10]))
                      + 11'($signed(window[8][10 * (sub_base + 3'(c)) +: 10]));
        f1_pair3[c]  <= 11'($signed(window[4][10 * (sub_base + 3'(c)) +: 10]))
                      + 11'($signed(window[10][10 * (sub_base + 3'(c)) +: 10]));
        f1_pair5[c]  <= 11'($signed(window[2][10 * (sub_base + 3'(c)) +: 10]))
                      + 11'($signed(window[12][10 * (sub_base + 3'(c)) +: 10]));
        f1_pair7[c]  <= 11'($signed(window[0][10 * (sub_base + 3'(c)) +: 10]))
                      + 11'($signed(window[14][10 * (sub_base + 3'(c)) +: 10]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
      f2_high  <= 1'b0;
      f2_near  <= '0;
      f2_far   <= '0;
    end else begin
      f2_valid <= f1_valid & ~pass_start;
      f2_high  <= f1_high;
      for (int c = 0; c < 4; c++) begin
        f2_near[c] <= (21'($signed(f1_center[c])) <<< 8)
                    + 21'($signed(f1_pair1[c])) * 21'sd161;
        f2_far[c]  <= 21'($signed(f1_pair5[c])) * 21'sd24
                    - 21'($signed(f1_pair3[c])) * 21'sd49
                    - 21'($signed(f1_pair7[c])) * 21'sd13;
      end
    end
  end

  // Any r beyond 256 saturates the update, so 10 bits are kept
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic signed [20:0] sum;
      sum = ($signed(f2_near[c]) + $signed(f2_far[c]) + 21'sd128) >>> 8;
      if (sum > 21'sd256) begin
        f3_part[c] = 10'sd256;
      end else if (sum < -21'sd256) begin
        f3_part[c] = -10'sd256;
      end else begin
        f3_part[c] = sum[9:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f3_low <= '0;
    end else if (f2_valid && !f2_high) begin
      f3_low <= f3_part;
    end
  end

  assign f3_push = f2_valid & f2_high;
  assign f3_r    = {f3_part, f3_low};

  // ---------------------------------------------------------------------------
  // Filter output FIFO
  // ---------------------------------------------------------------------------

  logic [7:0][9:0] r_fifo [R_DEPTH];
  logic [1:0]       r_wptr;
  logic [1:0]       r_rptr;
  logic             r_pop;

  for (genvar i = 0; i < R_DEPTH; i++) begin : g_r_entry
    logic            entry_clk;
    logic [7:0][9:0] entry_r;

    eddy_clock_gate u_gate (
      .clk       (clk),
      .enable    (f3_push & (r_wptr == 2'(i))),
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

    assign r_fifo[i] = entry_r;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_wptr <= 2'd0;
      r_rptr <= 2'd0;
      r_fill <= 3'd0;
    end else if (pass_start) begin
      r_wptr <= 2'd0;
      r_rptr <= 2'd0;
      r_fill <= 3'd0;
    end else begin
      if (f3_push) begin
        r_wptr <= r_wptr + 2'd1;
      end
      if (r_pop) begin
        r_rptr <= r_rptr + 2'd1;
      end
      r_fill <= r_fill + 3'(f3_push) - 3'(r_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  logic signed [10:0] q_read;
  logic [11:0]        q_addr;
  logic [2:0]         q_bank;
  logic [2:0]         slot_next;
  logic               q_cov;
  logic [2:0]         cov_wait;
  logic               issue;

  logic               wd_valid;
  logic [11:0]        wd_addr;
  logic [63:0]        wd_data;
  logic               wd_cov;
  logic               wd_last;

  assign slot_next = slot + 3'd1;
  assign q_addr    = {resp_block, 9'd0} + 12'(q_read);
  assign q_bank    = q_addr[3:1];
  assign q_cov     = ~q_read[0] & (q_read >= 11'sd0) & (q_read <= 11'(COV_LAST));

  // The covariance takes one position every eight cycles
  assign issue = (r_fill != 3'd0)
               & (q_bank[0] == slot_next[0])
               & ~(smp_issue_next & (smp_bank_next == q_bank))
               & ~(wd_valid & (wd_addr[3:1] == q_bank))
               & ~(q_cov & (cov_wait != 3'd0));
  assign r_pop = issue;

  logic               s0_last;
  logic               s0_cov;
  logic [7:0][9:0]   s0_r;
  logic               s1_valid;
  logic [11:0]        s1_addr;
  logic               s1_last;
  logic               s1_cov;
  logic [7:0][9:0]   s1_r;
  logic               s2_valid;
  logic [11:0]        s2_addr;
  logic               s2_last;
  logic               s2_cov;
  logic [7:0][9:0]   s2_r;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_read   <= 11'(Q_FIRST);
      cov_wait <= 3'd0;
      rd_valid <= 1'b0;
      rd_addr  <= 12'd0;
      s0_last  <= 1'b0;
      s0_cov   <= 1'b0;
      s0_r     <= '0;
    end else begin
      rd_valid <= issue;
      if (pass_start) begin
        q_read <= 11'(Q_FIRST);
      end else if (issue) begin
        q_read <= q_read + 11'sd1;
      end
      if (issue & q_cov) begin
        cov_wait <= 3'd7;
      end else if (cov_wait != 3'd0) begin
        cov_wait <= cov_wait - 3'd1;
      end
      rd_addr <= q_addr;
      s0_last <= (q_read == 11'(Q_LAST));
      s0_cov  <= q_cov;
      s0_r    <= r_fifo[r_rptr];
    end
  end

  // ---------------------------------------------------------------------------
  // Update and write
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_addr  <= 12'd0;
      s1_last  <= 1'b0;
      s1_cov   <= 1'b0;
      s1_r     <= '0;
      s2_valid <= 1'b0;
      s2_addr  <= 12'd0;
      s2_last  <= 1'b0;
      s2_cov   <= 1'b0;
      s2_r     <= '0;
    end else begin
      s1_valid <= rd_valid;
      s1_addr  <= rd_addr;
      s1_last  <= s0_last;
      s1_cov   <= s0_cov;
      s1_r     <= s0_r;
      s2_valid <= s1_valid;
      s2_addr  <= s1_addr;
      s2_last  <= s1_last;
      s2_cov   <= s1_cov;
      s2_r     <= s1_r;
    end
  end

  logic [63:0] x_old;
  logic [63:0] x_new;
  logic        wr_last;

  assign x_old = bank_data[s2_addr[3:1]];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic signed [12:0] diff;
      diff = 13'($signed(x_old[8 * c +: 8])) - 13'($signed(s2_r[c]));
      if (diff > 13'sd127) begin
        x_new[8 * c +: 8] = 8'sd127;
      end else if (diff < -13'sd127) begin
        x_new[8 * c +: 8] = -8'sd127;
      end else begin
        x_new[8 * c +: 8] = diff[7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wd_valid   <= 1'b0;
      wd_addr    <= 12'd0;
      wd_data    <= 64'd0;
      wd_cov     <= 1'b0;
      wd_last    <= 1'b0;
      wr_valid   <= 1'b0;
      wr_addr    <= 12'd0;
      wr_data    <= 64'd0;
      wr_last    <= 1'b0;
      resid_done <= 1'b0;
    end else begin
      wd_valid <= s2_valid;
      wd_cov   <= s2_valid & s2_cov;
      wd_last  <= s2_valid & s2_last;
      wd_addr  <= s2_addr;
      wd_data  <= x_new;
      wr_valid <= wd_valid;
      wr_last  <= wd_last;
      wr_addr  <= wd_addr;
      wr_data  <= wd_data;
      if (pass_start) begin
        resid_done <= 1'b0;
      end else if (wr_valid & wr_last) begin
        resid_done <= 1'b1;
      end
    end
  end

  assign write_next      = wd_valid;
  assign cov_valid       = wd_cov;
  assign cov_x           = wd_data;

endmodule
