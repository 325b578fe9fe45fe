// =============================================================================
// eng_respread.sv
// Regeneration amplitudes times code chips into the ring
// =============================================================================

module eng_respread #(
  parameter int FINGERS = 8,
  parameter int USERS   = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        pass_busy,
  output logic                        active,

  input  logic                        pass_start,
  input  logic                        code_ready,
  input  logic                        resp_valid,
  input  logic                        change,
  input  logic [1:0]                  slot,

  input  logic [FINGERS-1:0][7:0]     fing_delay,
  input  logic [FINGERS-1:0][1:0]     fing_user,
  input  logic [FINGERS-1:0]          fing_en,
  input  logic [USERS-1:0]            user_warm,
  input  logic [USERS-1:0][7:0]       user_beta,
  input  logic [USERS-1:0][2:0]       user_sf,
  input  logic [USERS-1:0][31:0]      dec1,
  input  logic [USERS-1:0]            c1_neg,
  input  logic [USERS-1:0][31:0]      dec2,
  input  logic [USERS-1:0]            c2_neg,

  output logic                        mem_req,
  output logic [7:0]                  mem_addr,
  output logic                        mem_tag,
  input  logic                        mem_gnt,
  input  logic                        mem_rvalid,
  input  logic                        mem_rtag,
  input  logic [63:0]                 mem_rdata,
  input  logic [63:0]                 mem_rgain,
  output logic [7:0]                  fetch_beta,

  output logic                        code_step,
  input  logic [USERS-1:0][15:0]      chips,

  output logic                        op_valid,
  output logic [8:0]                  op_pos,
  output logic [63:0]                 op_new,
  output logic [63:0]                 op_old,
  output logic                        op_change,
  output logic [5:0]                  rounds_issued,
  output logic [7:0]                  dmin,
  input  logic                        drain_want,
  input  logic [9:0]                  drain_front
);

  localparam int FB = 4;

  function automatic logic [7:0] sat8(input logic signed [10:0] x);
    if (x > 11'sd127) begin
      return 8'sd127;
    end else if (x < -11'sd127) begin
      return -8'sd127;
    end
    return x[7:0];
  endfunction

  function automatic logic signed [10:0] neg_if(input logic neg, input logic signed [10:0] x);
    return neg ? -x : x;
  endfunction

  // Chip values of one stage for the 8 lanes of one chip
  function automatic logic [63:0] chip_value(
    input logic [63:0] g,
    input logic [63:0] h,
    input logic        d_neg,
    input logic        c_neg,
    input logic        s1_neg,
    input logic        s2_neg
  );
    logic [63:0]        v;
    logic signed [10:0] a_i;
    logic signed [10:0] a_q;
    for (int a = 0; a < 4; a++) begin
      a_i = neg_if(d_neg, 11'($signed(g[16*a +: 8])))
          + neg_if(!c_neg, 11'($signed(h[16*a+8 +: 8])));
      a_q = neg_if(d_neg, 11'($signed(g[16*a+8 +: 8])))
          + neg_if(c_neg, 11'($signed(h[16*a +: 8])));
      v[16*a +: 8]   = sat8(neg_if(s1_neg, a_i) - neg_if(s2_neg, a_q));
      v[16*a+8 +: 8] = sat8(neg_if(s2_neg, a_i) + neg_if(s1_neg, a_q));
    end
    return v;
  endfunction

  // ---------------------------------------------------------------------------
  // Pass setup
  // ---------------------------------------------------------------------------

  logic               setup;
  logic               running;
  logic [FINGERS-1:0] part;
  logic [FINGERS-1:0] part_now;
  logic [7:0]         dmax;
  logic               scanning;
  logic [FB-1:0]      scan_f;
  logic [7:0]         scan_min;
  logic [7:0]         scan_max;
  logic [7:0]         scan_delay;
  logic [7:0]         scan_min_next;
  logic [7:0]         scan_max_next;
  logic               stage_change;

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      part_now[f] = resp_valid && fing_en[f] && (fing_user[f] < 2'(USERS))
                  && user_warm[fing_user[f]];
    end
  end

  // The delay bounds are found one finger a cycle after setup. Until then dmin
  // stays 0, which holds the drain back, and no round past 0 can issue.
  assign scan_delay    = fing_delay[scan_f];
  assign scan_min_next = (part[scan_f] && scan_delay < scan_min) ? scan_delay : scan_min;
  assign scan_max_next = (part[scan_f] && scan_delay > scan_max) ? scan_delay : scan_max;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic control_enable;
  logic operation_enable;
  logic control_clk;
  logic operation_clk;

  eddy_clock_gate u_gate_control (
    .clk      (clk),
    .enable   (control_enable),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  eddy_clock_gate u_gate_operation (
    .clk      (clk),
    .enable   (operation_enable),
    .scan_en  (scan_en),
    .gated_clk(operation_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      scan_f   <= '0;
      scan_min <= '0;
      scan_max <= '0;
    end else if (setup) begin
      scanning <= 1'b1;
      scan_f   <= '0;
      scan_min <= 8'hff;
      scan_max <= 8'h00;
    end else if (scanning) begin
      scan_f   <= scan_f + FB'(1);
      scan_min <= scan_min_next;
      scan_max <= scan_max_next;
      if (scan_f == FB'(FINGERS - 1)) begin
        scanning <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Amplitude prefetch
  // ---------------------------------------------------------------------------

  logic [5:0]    walk_s;
  logic [FB-1:0] walk_f;
  logic          walk_done;
  logic          fetch_busy;
  logic [5:0]    fetch_s;
  logic [FB-1:0] fetch_f;
  logic          need_h1;
  logic          need_h2;
  logic          got_h1;
  logic          got_h2;
  logic          next_valid;
  logic [5:0]    next_s;
  logic [FB-1:0] next_f;
  logic [63:0]   next_h1;
  logic [63:0]   next_h2;
  logic [63:0]   next_g1;
  logic [63:0]   next_g2;
  logic          walk_step;
  logic          fetch_start;
  logic          fetch_end;

  assign walk_done   = (walk_s == 6'd32);
  assign walk_step   = running && !walk_done && !fetch_busy && !next_valid;
  assign fetch_start = walk_step && part[walk_f];
  assign fetch_end   = fetch_busy && got_h1 && (got_h2 || !stage_change) && !next_valid;

  assign mem_req  = need_h1 || need_h2;
  assign mem_tag  = !need_h1;
  assign mem_addr = need_h1 ? {2'b10, slot, fetch_f}
                            : {4'b0110, fetch_f};

  // ---------------------------------------------------------------------------
  // Segment issue
  // ---------------------------------------------------------------------------

  logic          cur_active;
  logic [5:0]    cur_s;
  logic [FB-1:0] cur_f;
  logic [2:0]    cur_i;
  logic [7:0]    cur_delay;
  logic [1:0]    cur_user;
  logic [63:0]   cur_g1;
  logic [63:0]   cur_h1;
  logic [63:0]   cur_g2;
  logic [63:0]   cur_h2;
  logic          cur_a1_neg;
  logic          cur_a2_neg;
  logic          cur_c1_neg;
  logic          cur_c2_neg;
  logic [5:0]    code_round;
  logic          cur_load;
  logic          seg_free;
  logic          cur_take;
  logic          take_h1;
  logic          take_h2;
  logic          chip_issue;
  logic          alias_ok;
  logic [1:0]    next_user;
  logic [4:0]    next_sym;
  logic [15:0]   cur_chips;
  logic          s1_neg;
  logic          s2_neg;
  logic          d1_neg;
  logic          d2_neg;
  logic [8:0]    chip_q;
  logic [63:0]   value1;
  logic [63:0]   value2;

  assign next_user = fing_user[next_f];
  assign next_sym  = 5'(next_s >> user_sf[next_user]);
  // The next segment loads in the cycle that issues the last chip, so the ring
  // sees one read-add-write in every cycle of a round
  assign seg_free  = !cur_active || (chip_issue && cur_i == 3'd7);
  assign code_step = running && seg_free && next_valid && (code_round != next_s);
  assign cur_load  = running && seg_free && next_valid;
  assign alias_ok  = ({3'd0, dmax} + {1'b0, cur_s[4:0], 4'd0} + 11'd15) < (11'd512 + {1'b0, drain_front});
  assign chip_issue = cur_active && !drain_want && alias_ok;

  assign cur_chips = chips[cur_user];
  assign s1_neg    = cur_chips[2*cur_i];
  assign s2_neg    = cur_chips[2*cur_i+1];
  assign d1_neg    = cur_a1_neg ^ cur_i[1];
  assign d2_neg    = cur_a2_neg ^ cur_i[1];
  assign chip_q    = {1'b0, cur_delay} + {cur_s[4:0], 4'd0} + {5'd0, cur_i, 1'b0};
  assign value1    = chip_value(cur_g1, cur_h1, d1_neg, cur_c1_neg, s1_neg, s2_neg);
  assign value2    = chip_value(cur_g2, cur_h2, d2_neg, cur_c2_neg, s1_neg, s2_neg);

  assign active           = setup || scanning || fetch_busy || next_valid || cur_active || op_valid
                         || (running && !walk_done);
  assign control_enable   = pass_busy || active || !rst_n;
  assign operation_enable = chip_issue || !rst_n;

  always_ff @(posedge operation_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_pos    <= '0;
      op_new    <= '0;
      op_old    <= '0;
      op_change <= 1'b0;
    end else begin
      op_pos    <= chip_q;
      op_change <= stage_change;
      op_new    <= stage_change ? value2 : value1;
      op_old    <= stage_change ? value1 : 64'd0;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup         <= 1'b0;
      running       <= 1'b0;
      part          <= '0;
      dmin          <= '0;
      dmax          <= '0;
      stage_change  <= 1'b0;
      walk_s        <= 6'd32;
      walk_f        <= '0;
      fetch_busy    <= 1'b0;
      fetch_s       <= '0;
      fetch_f       <= '0;
      need_h1       <= 1'b0;
      need_h2       <= 1'b0;
      got_h1        <= 1'b0;
      got_h2        <= 1'b0;
      next_valid    <= 1'b0;
      next_s        <= '0;
      next_f        <= '0;
      fetch_beta    <= '0;
      cur_active    <= 1'b0;
      cur_i         <= '0;
      code_round    <= '0;
      rounds_issued <= 6'd32;
      op_valid      <= 1'b0;
    end else begin
      // The code states of the block arrive from the preload a few cycles after
      // the pass start. Until then walk_s holds 0, so no round counts as issued.
      setup <= code_ready;

      // Setup
      if (pass_start) begin
        running       <= 1'b0;
        rounds_issued <= '0;
        dmin          <= '0;
        walk_s        <= '0;
        fetch_busy    <= 1'b0;
        need_h1       <= 1'b0;
        need_h2       <= 1'b0;
        next_valid    <= 1'b0;
        cur_active    <= 1'b0;
      end else if (setup) begin
        running      <= 1'b1;
        part         <= part_now;
        stage_change <= change;
        walk_s       <= (part_now == '0) ? 6'd32 : 6'd0;
        walk_f       <= '0;
        code_round   <= '0;
      end else begin
        if (scanning && scan_f == FB'(FINGERS - 1)) begin
          dmin <= (part == '0) ? 8'd0 : scan_min_next;
          dmax <= scan_max_next;
        end

        // Walk
        if (walk_step) begin
          if (walk_f == FB'(FINGERS - 1)) begin
            walk_f <= '0;
            walk_s <= walk_s + 6'd1;
          end else begin
            walk_f <= walk_f + FB'(1);
          end
        end
        if (fetch_start) begin
          fetch_busy <= 1'b1;
          fetch_s    <= walk_s;
          fetch_f    <= walk_f;
          fetch_beta <= user_beta[fing_user[walk_f]];
          need_h1    <= 1'b1;
          need_h2    <= stage_change;
          got_h1     <= 1'b0;
          got_h2     <= 1'b0;
        end
        if (mem_gnt) begin
          if (need_h1) begin
            need_h1 <= 1'b0;
          end else begin
            need_h2 <= 1'b0;
          end
        end
        if (mem_rvalid) begin
          if (mem_rtag) begin
            got_h2 <= 1'b1;
          end else begin
            got_h1 <= 1'b1;
          end
        end
        if (fetch_end) begin
          fetch_busy <= 1'b0;
          next_valid <= 1'b1;
          next_s     <= fetch_s;
          next_f     <= fetch_f;
        end

        // Load the next segment
        if (code_step) begin
          code_round <= code_round + 6'd1;
        end
        if (cur_load) begin
          next_valid <= 1'b0;
          cur_active <= 1'b1;
          cur_i      <= '0;
        end else if (chip_issue) begin
          cur_i <= cur_i + 3'd1;
          if (cur_i == 3'd7) begin
            cur_active <= 1'b0;
          end
        end

        // Rounds fully issued
        if (cur_active) begin
          rounds_issued <= cur_s;
        end else if (next_valid) begin
          rounds_issued <= next_s;
        end else if (fetch_busy) begin
          rounds_issued <= fetch_s;
        end else begin
          rounds_issued <= walk_s;
        end
      end

      // Ring operation
      op_valid  <= chip_issue && !pass_start && !setup;
    end
  end

  // ---------------------------------------------------------------------------
  // Amplitude registers
  // ---------------------------------------------------------------------------

  logic h1_clk;
  logic h2_clk;
  logic cur_clk;

  assign take_h1  = mem_rvalid && !mem_rtag && !pass_start && !setup;
  assign take_h2  = mem_rvalid && mem_rtag && !pass_start && !setup;
  assign cur_take = cur_load && !pass_start && !setup;

  eddy_clock_gate u_gate_h1 (
    .clk      (clk),
    .enable   (take_h1),
    .scan_en  (scan_en),
    .gated_clk(h1_clk)
  );

  eddy_clock_gate u_gate_h2 (
    .clk      (clk),
    .enable   (take_h2),
    .scan_en  (scan_en),
    .gated_clk(h2_clk)
  );

  eddy_clock_gate u_gate_cur (
    .clk      (clk),
    .enable   (cur_take),
    .scan_en  (scan_en),
    .gated_clk(cur_clk)
  );

  always_ff @(posedge h1_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_h1 <= '0;
      next_g1 <= '0;
    end else begin
      next_h1 <= mem_rdata;
      next_g1 <= mem_rgain;
    end
  end

  always_ff @(posedge h2_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_h2 <= '0;
      next_g2 <= '0;
    end else begin
      next_h2 <= mem_rdata;
      next_g2 <= mem_rgain;
    end
  end

  always_ff @(posedge cur_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_s      <= '0;
      cur_f      <= '0;
      cur_delay  <= '0;
      cur_user   <= '0;
      cur_g1     <= '0;
      cur_h1     <= '0;
      cur_g2     <= '0;
      cur_h2     <= '0;
      cur_a1_neg <= 1'b0;
      cur_a2_neg <= 1'b0;
      cur_c1_neg <= 1'b0;
      cur_c2_neg <= 1'b0;
    end else begin
      cur_s      <= next_s;
      cur_f      <= next_f;
      cur_delay  <= fing_delay[next_f];
      cur_user   <= next_user;
      cur_g1     <= next_g1;
      cur_h1     <= next_h1;
      cur_g2     <= next_g2;
      cur_h2     <= next_h2;
      cur_a1_neg <= dec1[next_user][next_sym];
      cur_a2_neg <= dec2[next_user][next_sym];
      cur_c1_neg <= c1_neg[next_user];
      cur_c2_neg <= c2_neg[next_user];
    end
  end

  logic unused_cur_f;
  assign unused_cur_f = ^cur_f;

endmodule
