// =============================================================================
// top_solve.sv
// Loaded covariance inverse and its broadcast
// =============================================================================

module top_solve (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pass_busy,
  input  logic             start,
  input  logic [14:0]      load,
  input  logic [3:0]       rshift,
  input  logic [15:0][24:0] cov,
  output logic             cov_clear,
  output logic             cov_taken,
  output logic             rinv_valid,
  output logic [3:0]       rinv_index,
  output logic [15:0]      rinv_data
);

  localparam logic [1:0] MODE_U = 2'd0;
  localparam logic [1:0] MODE_E = 2'd1;
  localparam logic [1:0] MODE_X = 2'd2;

  localparam logic [3:0] S_IDLE     = 4'd0;
  localparam logic [3:0] S_LOAD     = 4'd1;
  localparam logic [3:0] S_DIV_WAIT = 4'd2;
  localparam logic [3:0] S_E_ISSUE  = 4'd3;
  localparam logic [3:0] S_E_WAIT   = 4'd4;
  localparam logic [3:0] S_U_ISSUE  = 4'd5;
  localparam logic [3:0] S_X_WAIT   = 4'd6;
  localparam logic [3:0] S_X_ISSUE  = 4'd7;
  localparam logic [3:0] S_B_WAIT   = 4'd8;
  localparam logic [3:0] S_BCAST    = 4'd9;

  // Upper pairs in broadcast order
  function automatic logic [1:0] pair_row(input logic [2:0] pair);
    case (pair)
      3'd0, 3'd1, 3'd2: return 2'd0;
      3'd3, 3'd4:       return 2'd1;
      default:          return 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] pair_col(input logic [2:0] pair);
    case (pair)
      3'd0:       return 2'd1;
      3'd1, 3'd3: return 2'd2;
      default:    return 2'd3;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Pass clock
  // ---------------------------------------------------------------------------

  // Every valid bit of the pipeline and the divider is set only while the
  // state is not idle, and the broadcast's last valid clears one cycle later
  logic       pass_clk;
  logic       pass_enable;
  logic [3:0] state;

  assign pass_enable = pass_busy | ~rst_n | (state != S_IDLE) | rinv_valid;

  eddy_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (pass_enable),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );
  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic [3:0]  count;
  logic [1:0]  step;
  logic [14:0] load_hold;
  logic [3:0]  shift_hold;
  logic        pipe_busy;
  logic        div_busy;
  logic        div_go;
  logic        div_finish;
  logic        ld_valid;
  logic [1:0]  div_index;
  logic [3:0]  recip_valid;
  logic        last_issue;

  // Each product takes two cycles, the real part first
  logic half;
  logic issuing;

  assign issuing = (state == S_E_ISSUE) | (state == S_U_ISSUE) | (state == S_X_ISSUE);

  always_comb begin
    case (state)
      S_LOAD:    last_issue = (count == 4'd15);
      S_E_ISSUE: last_issue = (count == 4'd2) & half;
      S_U_ISSUE: last_issue = (count == 4'd8) & half;
      S_X_ISSUE: last_issue = (count == 4'd9) & half;
      S_BCAST:   last_issue = (count == 4'd15);
      default:   last_issue = 1'b0;
    endcase
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
    end else if (start || !issuing) begin
      half <= 1'b0;
    end else begin
      half <= ~half;
    end
  end

  logic step_ready;

  assign step_ready = ~pipe_busy & ~ld_valid & ~div_busy & ~div_go & ~div_finish & recip_valid[step];

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= S_IDLE;
      count      <= 4'd0;
      step       <= 2'd0;
      load_hold  <= 15'd0;
      shift_hold <= 4'd0;
      cov_taken  <= 1'b0;
    end else if (start) begin
      state      <= S_LOAD;
      count      <= 4'd0;
      step       <= 2'd0;
      load_hold  <= load;
      shift_hold <= rshift;
      cov_taken  <= 1'b0;
    end else begin
      case (state)
        S_LOAD: begin
          count <= count + 4'd1;
          if (last_issue) begin
            state     <= S_DIV_WAIT;
            count     <= 4'd0;
            cov_taken <= 1'b1;
          end
        end
        S_DIV_WAIT: begin
          if (step_ready) begin
            state <= S_E_ISSUE;
          end
        end
        S_E_ISSUE: begin
          count <= count + 4'(half);
          if (last_issue) begin
            state <= S_E_WAIT;
            count <= 4'd0;
          end
        end
        S_E_WAIT: begin
          if (!pipe_busy) begin
            state <= S_U_ISSUE;
          end
        end
        S_U_ISSUE: begin
          count <= count + 4'(half);
          if (last_issue) begin
            count <= 4'd0;
            if (step == 2'd3) begin
              state <= S_X_WAIT;
            end else begin
              state <= S_DIV_WAIT;
              step  <= step + 2'd1;
            end
          end
        end
        S_X_WAIT: begin
          if (!pipe_busy) begin
            state <= S_X_ISSUE;
          end
        end
        S_X_ISSUE: begin
          count <= count + 4'(half);
          if (last_issue) begin
            state <= S_B_WAIT;
            count <= 4'd0;
          end
        end
        S_B_WAIT: begin
          if (!pipe_busy) begin
            state <= S_BCAST;
          end
        end
        S_BCAST: begin
          count <= count + 4'd1;
          if (last_issue) begin
            state <= S_IDLE;
            count <= 4'd0;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign cov_clear = (state == S_LOAD) & last_issue & ~start;

  // ---------------------------------------------------------------------------
  // Working matrix
  // ---------------------------------------------------------------------------

  // Column l holds M(.,l) until step l and B(.,l) from then on
  logic signed [23:0] w_i [4][4];
  logic signed [23:0] w_q [4][4];

  logic        wb_valid;
  logic [1:0]  wb_mode;
  logic [1:0]  wb_row;
  logic [1:0]  wb_col;
  logic signed [23:0] wb_i;
  logic signed [23:0] wb_q;

  // Loaded covariance terms, the lower triangle as conjugates
  logic signed [24:0] load_src_i;
  logic signed [24:0] load_src_q;
  logic signed [24:0] load_shift_i;
  logic signed [24:0] load_shift_q;
  logic signed [23:0] load_i;
  logic signed [23:0] load_q;
  logic [1:0]         load_row;
  logic [1:0]         load_col;
  logic               load_diag;
  logic               load_lower;
  logic [2:0]         load_pair;

  assign load_diag  = (count < 4'd4);
  assign load_lower = (count >= 4'd10);
  assign load_pair  = load_lower ? 3'(count - 4'd10) : 3'(count - 4'd4);

  always_comb begin
    if (load_diag) begin
      load_src_i = cov[count];
      load_src_q = 25'sd0;
      load_row   = count[1:0];
      load_col   = count[1:0];
    end else begin
      load_src_i = cov[{load_pair, 1'b0} + 4'd4];
      load_src_q = cov[{load_pair, 1'b0} + 4'd5];
      load_row   = load_lower ? pair_col(load_pair) : pair_row(load_pair);
      load_col   = load_lower ? pair_row(load_pair) : pair_col(load_pair);
    end
    load_shift_i = load_src_i >>> shift_hold;
    load_shift_q = load_src_q >>> shift_hold;
    if (load_diag) begin
      load_i = (load_shift_i > 25'sd16383) ? 24'sd16383 : 24'(load_shift_i);
      load_i = load_i + 24'($unsigned(load_hold));
      load_q = 24'sd0;
    end else begin
      load_i = (load_shift_i > 25'sd32767) ? 24'sd32767
             : (load_shift_i < -25'sd32767) ? -24'sd32767 : 24'(load_shift_i);
      load_q = (load_shift_q > 25'sd32767) ? 24'sd32767
             : (load_shift_q < -25'sd32767) ? -24'sd32767 : 24'(load_shift_q);
      if (load_lower) begin
        load_q = -load_q;
      end
    end
  end

  // One write port serves the load, the pivot seed and the writeback
  logic               seed_pivot;
  logic               put_valid;
  logic [1:0]         put_row;
  logic [1:0]         put_col;
  logic signed [23:0] put_i;
  logic signed [23:0] put_q;

  assign seed_pivot = (state == S_DIV_WAIT) & step_ready & ~start;

  logic [1:0]         ld_row;
  logic [1:0]         ld_col;
  logic signed [23:0] ld_i;
  logic signed [23:0] ld_q;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
      ld_row   <= 2'd0;
      ld_col   <= 2'd0;
      ld_i     <= 24'sd0;
      ld_q     <= 24'sd0;
    end else begin
      ld_valid <= (state == S_LOAD) & ~start;
      ld_row   <= load_row;
      ld_col   <= load_col;
      ld_i     <= load_i;
      ld_q     <= load_q;
    end
  end

  always_comb begin
    put_valid = 1'b0;
    put_row   = wb_row;
    put_col   = wb_col;
    put_i     = wb_i;
    put_q     = wb_q;
    if (ld_valid) begin
      put_valid = 1'b1;
      put_row   = ld_row;
      put_col   = ld_col;
      put_i     = ld_i;
      put_q     = ld_q;
    end else if (seed_pivot) begin
      // B(k,k) stays 2^20 through step k, after the pivot has been taken
      put_valid = 1'b1;
      put_row   = step;
      put_col   = step;
      put_i     = 24'sd1048576;
      put_q     = 24'sd0;
    end else if (wb_valid) begin
      put_valid = 1'b1;
      if (wb_mode == MODE_E) begin
        put_i = -(wb_i <<< 6);
        put_q = -(wb_q <<< 6);
      end
    end
  end

  for (genvar n = 0; n < 16; n++) begin : g_entry
    logic               entry_clk;
    logic signed [23:0] entry_i;
    logic signed [23:0] entry_q;

    eddy_clock_gate u_gate (
      .clk       (clk),
      .enable    ((put_valid & ({put_row, put_col} == 4'(n))) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_i <= 24'sd0;
        entry_q <= 24'sd0;
      end else begin
        entry_i <= put_i;
        entry_q <= put_q;
      end
    end

    assign w_i[n / 4][n % 4] = entry_i;
    assign w_q[n / 4][n % 4] = entry_q;
  end

  logic signed [17:0] e_i [4];
  logic signed [17:0] e_q [4];

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        e_i[i] <= 18'sd0;
        e_q[i] <= 18'sd0;
      end
    end else if (wb_valid && wb_mode == MODE_E) begin
      e_i[wb_row] <= wb_i[17:0];
      e_q[wb_row] <= wb_q[17:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Reciprocal, radix 4
  // ---------------------------------------------------------------------------

  logic [30:0]        recip [4];
  logic [3:0]         div_count;
  logic [19:0]        div_p;
  logic [21:0]        div_p3;
  logic               div_prep;
  logic [21:0]        div_rem;
  logic [31:0]        div_quo;
  logic [22:0]        div_next;
  logic signed [23:0] div_less1;
  logic signed [23:0] div_less2;
  logic signed [23:0] div_less3;
  logic signed [23:0] pivot;

  assign pivot = w_i[div_index][div_index];

  // 2^30 has its only set bit in the first digit
  assign div_next  = {div_rem[20:0], 2'b00} + 23'(div_count == 4'd0);
  assign div_less1 = 24'(div_next) - 24'(div_p);
  assign div_less2 = 24'(div_next) - 24'({div_p, 1'b0});
  assign div_less3 = 24'(div_next) - 24'(div_p3);

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      div_go      <= 1'b0;
      div_index   <= 2'd0;
      div_busy    <= 1'b0;
      div_finish  <= 1'b0;
      div_count   <= 4'd0;
      div_p       <= 20'd1;
      div_p3      <= 22'd3;
      div_prep    <= 1'b0;
      div_rem     <= 22'd0;
      div_quo     <= 32'd0;
      recip_valid <= 4'd0;
      for (int i = 0; i < 4; i++) begin
        recip[i] <= 31'd0;
      end
    end else if (start) begin
      div_go      <= 1'b0;
      div_busy    <= 1'b0;
      div_finish  <= 1'b0;
      recip_valid <= 4'd0;
    end else begin
      if (state == S_LOAD && last_issue) begin
        div_go    <= 1'b1;
        div_index <= 2'd0;
      end else if (wb_valid && wb_mode == MODE_U && wb_row == wb_col
                   && wb_row == step + 2'd1 && step != 2'd3) begin
        div_go    <= 1'b1;
        div_index <= wb_row;
      end else begin
        div_go <= 1'b0;
      end

      // The first busy cycle only forms 3p
      div_prep <= div_go;
      if (div_prep) begin
        div_p3 <= 22'(div_p) + 22'({div_p, 1'b0});
      end
      if (div_go) begin
        div_busy  <= 1'b1;
        div_count <= 4'd0;
        div_rem   <= 22'd0;
        div_quo   <= 32'd0;
        div_p     <= (pivot < 24'sd1) ? 20'd1 : 20'(pivot);
      end else if (div_busy && !div_prep) begin
        div_count <= div_count + 4'd1;
        if (!div_less3[23]) begin
          div_rem <= 22'(div_less3);
          div_quo <= {div_quo[29:0], 2'd3};
        end else if (!div_less2[23]) begin
          div_rem <= 22'(div_less2);
          div_quo <= {div_quo[29:0], 2'd2};
        end else if (!div_less1[23]) begin
          div_rem <= 22'(div_less1);
          div_quo <= {div_quo[29:0], 2'd1};
        end else begin
          div_rem <= 22'(div_next);
          div_quo <= {div_quo[29:0], 2'd0};
        end
        if (div_count == 4'd15) begin
          div_busy   <= 1'b0;
          div_finish <= 1'b1;
        end
      end
      if (div_finish) begin
        recip[div_index]       <= div_quo[30:0];
        recip_valid[div_index] <= 1'b1;
        div_finish             <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  logic [1:0] cast_row;
  logic [1:0] cast_col;
  logic       cast_imag;
  logic [2:0] cast_pair;
  logic [1:0] issue_row;
  logic [1:0] issue_col;
  logic [1:0] read_row;
  logic [1:0] read_col;
  logic [1:0] issue_mode;
  logic       issue_valid;
  logic [1:0] step_a;
  logic [1:0] step_b;

  assign step_a = 2'(count / 4'd3);
  assign step_b = 2'(count % 4'd3);

  always_comb begin
    issue_valid = 1'b0;
    issue_mode  = MODE_U;
    issue_row   = 2'd0;
    issue_col   = 2'd0;
    read_row    = 2'd0;
    read_col    = 2'd0;
    case (state)
      S_E_ISSUE: begin
        issue_valid = 1'b1;
        issue_mode  = MODE_E;
        issue_row   = step + 2'd1 + count[1:0];
        issue_col   = step;
        read_row    = issue_row;
        read_col    = step;
      end
      S_U_ISSUE: begin
        issue_valid = 1'b1;
        issue_mode  = MODE_U;
        issue_row   = step + 2'd1 + step_a;
        issue_col   = step + 2'd1 + step_b;
        read_row    = step;
        read_col    = issue_col;
      end
      S_X_ISSUE: begin
        issue_valid = 1'b1;
        issue_mode  = MODE_X;
        if (count < 4'd4) begin
          issue_row = count[1:0];
          issue_col = count[1:0];
        end else begin
          issue_row = pair_row(3'(count - 4'd4));
          issue_col = pair_col(3'(count - 4'd4));
        end
        read_row    = issue_row;
        read_col    = issue_col;
      end
      S_BCAST: begin
        read_row = cast_row;
        read_col = cast_col;
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Complex multiplier
  // ---------------------------------------------------------------------------

  // Two real products a cycle: the real part in the first half, the
  // imaginary part in the second
  logic               op_valid;
  logic               op_half;
  logic [1:0]         op_mode;
  logic [1:0]         op_row;
  logic [1:0]         op_col;
  logic               op_wide;
  logic signed [23:0] op_x;
  logic signed [23:0] op_y;
  logic signed [17:0] op_b0;
  logic signed [17:0] op_b1;
  logic [30:0]        issue_recip;
  logic signed [23:0] read_i;
  logic signed [23:0] read_q;

  assign issue_recip = (issue_mode == MODE_E) ? recip[step] : recip[issue_row];
  assign read_i      = w_i[read_row][read_col];
  assign read_q      = w_q[read_row][read_col];

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_half  <= 1'b0;
      op_mode  <= MODE_U;
      op_row   <= 2'd0;
      op_col   <= 2'd0;
      op_wide  <= 1'b0;
      op_x     <= 24'sd0;
      op_y     <= 24'sd0;
      op_b0    <= 18'sd0;
      op_b1    <= 18'sd0;
    end else begin
      op_valid <= issue_valid & ~start;
      op_half  <= half;
      op_mode  <= issue_mode;
      op_row   <= issue_row;
      op_col   <= issue_col;
      op_wide  <= (issue_col < step);
      op_x     <= half ? read_q : read_i;
      if (issue_mode == MODE_U) begin
        op_y  <= half ? read_i : read_q;
        op_b0 <= e_i[issue_row];
        op_b1 <= e_q[issue_row];
      end else begin
        op_y  <= half ? read_q : read_i;
        op_b0 <= {2'b00, issue_recip[15:0]};
        op_b1 <= {3'b000, issue_recip[30:16]};
      end
    end
  end

  // Products are split at bit 9 of the second operand for the first stage
  logic               pp_valid;
  logic               pp_half;
  logic [1:0]         pp_mode;
  logic [1:0]         pp_row;
  logic [1:0]         pp_col;
  logic               pp_wide;
  logic signed [33:0] pp_low [2];
  logic signed [32:0] pp_high [2];
  logic signed [23:0] mul_a [2];
  logic signed [17:0] mul_b [2];

  always_comb begin
    mul_a[0] = op_x;
    mul_b[0] = op_b0;
    mul_a[1] = op_y;
    mul_b[1] = op_b1;
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_valid <= 1'b0;
      pp_half  <= 1'b0;
      pp_mode  <= MODE_U;
      pp_row   <= 2'd0;
      pp_col   <= 2'd0;
      pp_wide  <= 1'b0;
      for (int j = 0; j < 2; j++) begin
        pp_low[j]  <= 34'sd0;
        pp_high[j] <= 33'sd0;
      end
    end else begin
      pp_valid <= op_valid & ~start;
      pp_half  <= op_half;
      pp_mode  <= op_mode;
      pp_row   <= op_row;
      pp_col   <= op_col;
      pp_wide  <= op_wide;
      for (int j = 0; j < 2; j++) begin
        pp_low[j]  <= 34'(mul_a[j]) * 34'($signed({1'b0, mul_b[j][8:0]}));
        pp_high[j] <= 33'(mul_a[j]) * 33'($signed(mul_b[j][17:9]));
      end
    end
  end

  logic               prod_valid;
  logic               prod_half;
  logic [1:0]         prod_mode;
  logic [1:0]         prod_row;
  logic [1:0]         prod_col;
  logic               prod_wide;
  logic signed [41:0] prod [2];

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
      prod_half  <= 1'b0;
      prod_mode  <= MODE_U;
      prod_row   <= 2'd0;
      prod_col   <= 2'd0;
      prod_wide  <= 1'b0;
      for (int j = 0; j < 2; j++) begin
        prod[j] <= 42'sd0;
      end
    end else begin
      prod_valid <= pp_valid & ~start;
      prod_half  <= pp_half;
      prod_mode  <= pp_mode;
      prod_row   <= pp_row;
      prod_col   <= pp_col;
      prod_wide  <= pp_wide;
      for (int j = 0; j < 2; j++) begin
        prod[j] <= (42'(pp_high[j]) <<< 9) + 42'(pp_low[j]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Combine and round
  // ---------------------------------------------------------------------------

  logic               comb_valid;
  logic               comb_half;
  logic [1:0]         comb_mode;
  logic [1:0]         comb_row;
  logic [1:0]         comb_col;
  logic               comb_wide;
  logic signed [57:0] comb_sum;
  logic signed [57:0] round_half;

  always_comb begin
    case (prod_mode)
      MODE_E:  round_half = 58'sd32768;
      MODE_X:  round_half = 58'sd536870912;
      default: round_half = 58'sd8192;
    endcase
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_valid <= 1'b0;
      comb_half  <= 1'b0;
      comb_mode  <= MODE_U;
      comb_row   <= 2'd0;
      comb_col   <= 2'd0;
      comb_wide  <= 1'b0;
      comb_sum   <= 58'sd0;
    end else begin
      comb_valid <= prod_valid & ~start;
      comb_half  <= prod_half;
      comb_mode  <= prod_mode;
      comb_row   <= prod_row;
      comb_col   <= prod_col;
      comb_wide  <= prod_wide;
      if (prod_mode != MODE_U) begin
        comb_sum <= (58'(prod[1]) <<< 16) + 58'(prod[0]) + round_half;
      end else if (prod_half) begin
        comb_sum <= 58'(prod[0]) + 58'(prod[1]) + round_half;
      end else begin
        comb_sum <= 58'(prod[0]) - 58'(prod[1]) + round_half;
      end
    end
  end

  function automatic logic signed [23:0] clamp(input logic signed [57:0] value,
                                               input int unsigned bits);
    logic signed [57:0] limit;
    limit = (58'sd1 <<< (bits - 1)) - 58'sd1;
    if (value > limit) begin
      return 24'(limit);
    end else if (value < -limit) begin
      return 24'(-limit);
    end else begin
      return 24'(value);
    end
  endfunction

  logic signed [57:0] target;
  logic signed [57:0] update;
  logic signed [23:0] final_part;
  logic signed [23:0] real_hold;

  assign target = comb_half ? 58'(w_q[comb_row][comb_col]) : 58'(w_i[comb_row][comb_col]);
  assign update = target - (comb_sum >>> 14);

  always_comb begin
    case (comb_mode)
      MODE_E:  final_part = clamp(comb_sum >>> 16, 18);
      MODE_X:  final_part = clamp(comb_sum >>> 30, 16);
      default: final_part = comb_wide ? clamp(update, 24) : clamp(update, 20);
    endcase
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      real_hold <= 24'sd0;
      wb_valid  <= 1'b0;
      wb_mode   <= MODE_U;
      wb_row    <= 2'd0;
      wb_col    <= 2'd0;
      wb_i      <= 24'sd0;
      wb_q      <= 24'sd0;
    end else begin
      real_hold <= final_part;
      wb_valid  <= comb_valid & comb_half & ~start;
      wb_mode   <= comb_mode;
      wb_row    <= comb_row;
      wb_col    <= comb_col;
      wb_i      <= real_hold;
      wb_q      <= final_part;
    end
  end

  assign pipe_busy = op_valid | pp_valid | prod_valid | comb_valid | wb_valid;

  // ---------------------------------------------------------------------------
  // Broadcast
  // ---------------------------------------------------------------------------

  assign cast_pair = 3'((count - 4'd4) >> 1);
  assign cast_imag = (count >= 4'd4) & count[0];

  always_comb begin
    if (count < 4'd4) begin
      cast_row = count[1:0];
      cast_col = count[1:0];
    end else begin
      cast_row = pair_row(cast_pair);
      cast_col = pair_col(cast_pair);
    end
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      rinv_valid <= 1'b0;
      rinv_index <= 4'd0;
      rinv_data  <= 16'd0;
    end else begin
      rinv_valid <= (state == S_BCAST) & ~start;
      rinv_index <= count;
      rinv_data  <= cast_imag ? read_q[15:0] : read_i[15:0];
    end
  end

endmodule
