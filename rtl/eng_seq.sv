// =============================================================================
// eng_seq.sv
// Pass sequencing, block records and despread request order
// =============================================================================

module eng_seq #(
  parameter int FINGERS = 8,
  parameter int USERS   = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        units_idle,
  output logic                        pass_busy,
  input  logic [1:0]                  eng_id,

  input  logic                        ctl_pass_start,
  input  logic                        ctl_pass_b,
  input  logic [11:0]                 ctl_period,
  input  logic                        ctl_desp_valid,
  input  logic                        ctl_resp_valid,
  input  logic [2:0]                  ctl_slot,
  output logic                        ctl_done,

  // Configuration of the block that stage 1 opens
  output logic [11:0]                 set_block,
  input  logic [FINGERS-1:0][10:0]    set_finger,
  input  logic [USERS-1:0][15:0]      set_ctrl,
  input  logic [USERS-1:0][19:0]      set_pilot,
  input  logic [USERS-1:0][11:0]      set_frame,
  input  logic [USERS-1:0]            set_mark,

  // Codes
  output logic                        init_valid,
  output logic [1:0]                  init_slot,
  output logic [USERS-1:0]            init_load,
  output logic                        desp_load,
  output logic [1:0]                  desp_slot,
  output logic                        desp_step,
  output logic                        desp_store,
  output logic [1:0]                  store_slot,
  output logic [1:0]                  resp_slot,
  input  logic [USERS-1:0][15:0]      desp_chips,

  // Bank requests and despread tags
  output logic                        bank_req_valid,
  output logic [11:0]                 bank_req_addr,
  output logic                        tag_seg,
  output logic                        tag_part,
  output logic                        tag_first,
  output logic                        tag_last,
  output logic                        tag_s1_neg,
  output logic                        tag_s2_neg,
  output logic                        tag_cd_neg,
  output logic [39:0]                 tag_ctx,

  output logic                        mem_req,
  output logic [7:0]                  mem_addr,
  output logic [1:0]                  mem_tag,

  // Units
  input  logic                        rinv_done,
  output logic                        wgt_start,
  input  logic                        wgt_done,
  input  logic                        comb_busy,
  input  logic                        chest_busy,
  output logic                        est_start,
  input  logic                        est_done,
  input  logic [USERS-1:0][31:0]      dec,
  input  logic [USERS-1:0]            c_neg,
  input  logic [6:0]                  queue_free,
  output logic [6:0]                  reserve,
  output logic                        symbol_drop,
  output logic [USERS-1:0]            est_valid,
  output logic [FINGERS-1:0]          desp_stage1,
  output logic [USERS-1:0]            keep_latest,

  // Despread block
  output logic                        stage2,
  output logic [11:0]                 desp_block,
  output logic [FINGERS-1:0]          desp_part,
  output logic [FINGERS-1:0][1:0]     desp_user,
  output logic [USERS-1:0][2:0]       desp_sf,
  output logic [USERS-1:0][3:0]       desp_zshift,
  output logic [USERS-1:0]            desp_send,
  output logic [USERS-1:0][9:0]       desp_pmask,
  output logic [USERS-1:0][9:0]       desp_pvalue,
  output logic [USERS-1:0][3:0]       desp_nmod,

  // Respread block
  output logic                        resp_valid,
  output logic                        resp_change,
  output logic [FINGERS-1:0][7:0]     resp_delay,
  output logic [FINGERS-1:0][1:0]     resp_user,
  output logic [FINGERS-1:0]          resp_en,
  output logic [USERS-1:0]            resp_warm,
  output logic [USERS-1:0][7:0]       resp_beta,
  output logic [USERS-1:0][2:0]       resp_sf,
  output logic [USERS-1:0][31:0]      resp_dec1,
  output logic [USERS-1:0]            resp_c1_neg,
  output logic [USERS-1:0][31:0]      resp_dec2,
  output logic [USERS-1:0]            resp_c2_neg
);

  localparam int FB = 4;

  // ---------------------------------------------------------------------------
  // Block records, rotated at every pass start
  // ---------------------------------------------------------------------------

  // The despread always reads d_rec and the respread r_rec. Pass A loads block
  // m into d_rec, pass B moves x_rec (block m-1) there, and the others follow
  // as r_rec <= d_rec and x_rec <= r_rec, so no record needs a read select.
  typedef struct packed {
    logic [FINGERS-1:0][7:0] delay;
    logic [FINGERS-1:0][1:0] user;
    logic [FINGERS-1:0]      en;
    logic [USERS-1:0][2:0]   sf;
    logic [USERS-1:0][3:0]   zshift;
    logic [USERS-1:0][7:0]   beta;
    logic [USERS-1:0][9:0]   pmask;
    logic [USERS-1:0][9:0]   pvalue;
    logic [USERS-1:0][3:0]   nmod;
    logic [USERS-1:0]        active;
    logic [USERS-1:0]        warm;
  } record_t;

  record_t                      d_rec;
  record_t                      r_rec;
  record_t                      x_rec;
  record_t                      new_rec;
  logic [USERS-1:0][31:0]       d_dec1;
  logic [USERS-1:0]             d_c1_neg;
  logic [USERS-1:0][31:0]       r_dec1;
  logic [USERS-1:0]             r_c1_neg;
  logic [USERS-1:0][31:0]       x_dec1;
  logic [USERS-1:0]             x_c1_neg;
  logic [USERS-1:0][31:0]       dec2;
  logic [USERS-1:0]             c2_neg;

  // User frame state
  logic [USERS-1:0]             running;
  logic [USERS-1:0][7:0]        frame_block;
  logic [USERS-1:0][3:0]        frame_mod;

  logic [USERS-1:0]             n_running;
  logic [USERS-1:0][7:0]        n_block;
  logic [USERS-1:0][3:0]        n_mod;
  logic [USERS-1:0]             n_valid;
  logic [USERS-1:0]             n_load;
  logic [USERS-1:0]             n_cleared;
  logic [USERS-1:0]             cleared;

  logic                         pass_a_start;

  assign pass_a_start = ctl_pass_start && !ctl_pass_b;
  assign set_block    = ctl_period;

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      n_running[u] = 1'b0;
      n_block[u]   = frame_block[u];
      n_mod[u]     = frame_mod[u];
      n_valid[u]   = est_valid[u];
      n_load[u]    = 1'b0;
      n_cleared[u] = 1'b0;
      if (!set_ctrl[u][15]) begin
        n_valid[u]   = 1'b0;
        n_cleared[u] = 1'b1;
      end else if (ctl_period == set_frame[u]) begin
        n_running[u] = 1'b1;
        n_block[u]   = 8'd0;
        n_mod[u]     = 4'd0;
        n_load[u]    = 1'b1;
      end else if (running[u]) begin
        n_running[u] = 1'b1;
        if (frame_block[u] == 8'd149) begin
          n_block[u] = 8'd0;
          n_mod[u]   = 4'd0;
          n_load[u]  = 1'b1;
        end else begin
          n_block[u] = frame_block[u] + 8'd1;
          n_mod[u]   = (frame_mod[u] == 4'd9) ? 4'd0 : frame_mod[u] + 4'd1;
        end
      end else begin
        n_valid[u]   = 1'b0;
        n_cleared[u] = 1'b1;
      end
      if (set_mark[u]) begin
        n_valid[u]   = 1'b0;
        n_cleared[u] = 1'b1;
      end
    end
  end

  assign init_valid = pass_a_start;
  assign init_slot  = ctl_period[1:0];
  assign init_load  = n_load;

  // ---------------------------------------------------------------------------
  // Pass latch and block views
  // ---------------------------------------------------------------------------

  logic        pass_b;
  logic [11:0] period;
  logic        desp_valid;
  logic [1:0]  resp_block;

  // Pass gates
  logic pass_enable;
  logic control_enable;
  logic request_enable;
  logic context_enable;
  logic pass_clk;
  logic control_clk;
  logic request_clk;
  logic context_clk;

  assign pass_enable = ctl_pass_start || !rst_n;

  eddy_clock_gate u_gate_pass (
    .clk      (clk),
    .enable   (pass_enable),
    .scan_en  (scan_en),
    .gated_clk(pass_clk)
  );

  eddy_clock_gate u_gate_control (
    .clk      (clk),
    .enable   (control_enable),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  eddy_clock_gate u_gate_request (
    .clk      (clk),
    .enable   (request_enable),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  eddy_clock_gate u_gate_context (
    .clk      (clk),
    .enable   (context_enable),
    .scan_en  (scan_en),
    .gated_clk(context_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_b     <= 1'b0;
      period     <= '0;
      desp_valid <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      pass_b     <= ctl_pass_b;
      period     <= ctl_period;
      desp_valid <= ctl_desp_valid;
      resp_valid <= ctl_resp_valid;
    end
  end

  assign stage2      = pass_b;
  assign resp_change = !pass_b;
  assign desp_block  = pass_b ? period - 12'd1 : period;
  assign resp_block  = pass_b ? period[1:0] : period[1:0] - 2'd2;
  assign desp_slot   = desp_block[1:0];
  assign resp_slot   = resp_block[1:0];
  assign store_slot  = 2'(period[1:0] + 2'd1);

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      desp_user[f]   = d_rec.user[f];
      desp_stage1[f] = d_rec.en[f] && (d_rec.user[f] < 2'(USERS)) && d_rec.active[d_rec.user[f]];
      desp_part[f]   = desp_valid && d_rec.en[f] && (d_rec.user[f] < 2'(USERS))
                     && (pass_b ? d_rec.warm[d_rec.user[f]] : d_rec.active[d_rec.user[f]]);
    end
  end

  // A stage-2 estimate of a block older than the user's last clear is not kept
  assign keep_latest = pass_b ? ~cleared : {USERS{1'b1}};
  assign desp_sf     = d_rec.sf;
  assign desp_zshift = d_rec.zshift;
  assign desp_pmask  = d_rec.pmask;
  assign desp_pvalue = d_rec.pvalue;
  assign desp_nmod   = d_rec.nmod;
  assign resp_delay  = r_rec.delay;
  assign resp_user   = r_rec.user;
  assign resp_en     = r_rec.en;
  assign resp_warm   = r_rec.warm;
  assign resp_beta   = r_rec.beta;
  assign resp_sf     = r_rec.sf;
  assign resp_dec1   = r_dec1;
  assign resp_c1_neg = r_c1_neg;
  assign resp_dec2   = dec2;
  assign resp_c2_neg = c2_neg;

  // ---------------------------------------------------------------------------
  // Queue room for stage 2, whole blocks per user
  // ---------------------------------------------------------------------------

  logic [USERS-1:0] accept;
  logic [6:0]       reserve_now;
  logic             drop_now;

  always_comb begin
    logic [6:0] room;
    logic [6:0] need;
    room        = queue_free;
    reserve_now = '0;
    drop_now    = 1'b0;
    accept      = '0;
    for (int u = 0; u < USERS; u++) begin
      need = 7'(6'd32 >> x_rec.sf[u]);
      if (ctl_desp_valid && x_rec.warm[u]) begin
        if (need <= room) begin
          accept[u]   = 1'b1;
          room        = room - need;
          reserve_now = reserve_now + need;
        end else begin
          drop_now = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      desp_send   <= '0;
      reserve     <= '0;
      symbol_drop <= 1'b0;
    end else begin
      reserve     <= '0;
      symbol_drop <= 1'b0;
      if (ctl_pass_start) begin
        desp_send <= '0;
        if (ctl_pass_b) begin
          desp_send   <= accept;
          reserve     <= reserve_now;
          symbol_drop <= drop_now;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pass phases
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    P_IDLE,
    P_START,
    P_BCAST,
    P_WEIGHTS,
    P_LOAD,
    P_DESPREAD,
    P_TAIL,
    P_ESTIMATE,
    P_FINISH,
    P_DONE
  } phase_t;

  phase_t        phase;
  logic [5:0]    seg_s;
  logic [FB-1:0] seg_f;
  logic [2:0]    seg_ph;
  logic [4:0]    tail_wait;
  logic          issue;

  assign issue = (phase == P_DESPREAD);

  // Busy is cleared once the pass is done and every pipeline has drained. The
  // gates open in the cycle that takes the pass start.
  logic busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (ctl_pass_start) begin
      busy <= 1'b1;
    end else if (ctl_done && units_idle) begin
      busy <= 1'b0;
    end
  end

  assign pass_busy = busy || ctl_pass_start;

  assign control_enable = pass_busy || wgt_start || desp_load || est_start || desp_store
                       || symbol_drop || (reserve != '0) || !rst_n;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= P_IDLE;
      ctl_done    <= 1'b0;
      seg_s       <= '0;
      seg_f       <= '0;
      seg_ph      <= '0;
      tail_wait   <= '0;
      wgt_start   <= 1'b0;
      desp_load   <= 1'b0;
      est_start   <= 1'b0;
      desp_store  <= 1'b0;
    end else begin
      wgt_start  <= 1'b0;
      desp_load  <= 1'b0;
      est_start  <= 1'b0;
      desp_store <= 1'b0;
      if (ctl_pass_start) begin
        phase    <= P_START;
        ctl_done <= 1'b0;
      end else begin
        case (phase)
          P_START: begin
            phase <= desp_valid ? P_BCAST : P_FINISH;
          end
          P_BCAST: begin
            if (rinv_done) begin
              wgt_start <= 1'b1;
              phase     <= P_WEIGHTS;
            end
          end
          P_WEIGHTS: begin
            if (wgt_done) begin
              desp_load <= 1'b1;
              phase     <= P_LOAD;
            end
          end
          P_LOAD: begin
            seg_s  <= '0;
            seg_f  <= '0;
            seg_ph <= '0;
            phase  <= P_DESPREAD;
          end
          P_DESPREAD: begin
            seg_ph <= seg_ph + 3'd1;
            if (seg_ph == 3'd7) begin
              if (seg_f == FB'(FINGERS - 1) || seg_s == 6'd32) begin
                seg_f <= '0;
                seg_s <= seg_s + 6'd1;
              end else begin
                seg_f <= seg_f + FB'(1);
              end
              if (seg_s == 6'd32) begin
                desp_store <= !pass_b;
                tail_wait  <= '0;
                phase      <= P_TAIL;
              end
            end
          end
          P_TAIL: begin
            if (tail_wait != 5'd31) begin
              tail_wait <= tail_wait + 5'd1;
            end
            if (tail_wait >= 5'd16 && !comb_busy && !chest_busy) begin
              est_start <= 1'b1;
              phase     <= P_ESTIMATE;
            end
          end
          P_ESTIMATE: begin
            if (est_done) begin
              phase <= P_FINISH;
            end
          end
          P_FINISH: begin
            ctl_done <= 1'b1;
            phase    <= P_DONE;
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign desp_step = issue && (seg_ph == 3'd7) && (seg_f == FB'(FINGERS - 1)) && (seg_s < 6'd32);

  // ---------------------------------------------------------------------------
  // Records and user state
  // ---------------------------------------------------------------------------

  logic finish;

  assign finish = (phase == P_FINISH) && !ctl_pass_start;

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      new_rec.delay[f] = set_finger[f][7:0];
      new_rec.user[f]  = set_finger[f][9:8];
      new_rec.en[f]    = set_finger[f][10];
    end
    for (int u = 0; u < USERS; u++) begin
      new_rec.sf[u]     = (set_ctrl[u][2:0] > 3'd5) ? 3'd5 : set_ctrl[u][2:0];
      new_rec.zshift[u] = set_ctrl[u][6:3];
      new_rec.beta[u]   = set_ctrl[u][14:7];
      new_rec.pmask[u]  = set_pilot[u][9:0];
      new_rec.pvalue[u] = set_pilot[u][19:10];
      new_rec.nmod[u]   = n_mod[u];
      new_rec.active[u] = n_running[u];
      new_rec.warm[u]   = n_running[u] && n_valid[u];
    end
  end

  logic rec_clk;

  eddy_clock_gate u_gate_rec (
    .clk      (clk),
    .enable   (ctl_pass_start),
    .scan_en  (scan_en),
    .gated_clk(rec_clk)
  );

  always_ff @(posedge rec_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_rec    <= '0;
      r_rec    <= '0;
      x_rec    <= '0;
      r_dec1   <= '0;
      r_c1_neg <= '0;
      x_dec1   <= '0;
      x_c1_neg <= '0;
    end else begin
      d_rec    <= ctl_pass_b ? x_rec : new_rec;
      r_rec    <= d_rec;
      x_rec    <= r_rec;
      r_dec1   <= d_dec1;
      r_c1_neg <= d_c1_neg;
      x_dec1   <= r_dec1;
      x_c1_neg <= r_c1_neg;
    end
  end

  // Decisions of the pass, loaded at its start and its finish
  logic stage1_enable;
  logic stage2_enable;
  logic stage1_clk;
  logic stage2_clk;

  assign stage1_enable = ctl_pass_start || (finish && desp_valid && !pass_b) || !rst_n;
  assign stage2_enable = (finish && desp_valid && pass_b) || !rst_n;

  eddy_clock_gate u_gate_stage1 (
    .clk      (clk),
    .enable   (stage1_enable),
    .scan_en  (scan_en),
    .gated_clk(stage1_clk)
  );

  eddy_clock_gate u_gate_stage2 (
    .clk      (clk),
    .enable   (stage2_enable),
    .scan_en  (scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_dec1   <= '0;
      d_c1_neg <= '0;
    end else if (ctl_pass_start) begin
      d_dec1   <= ctl_pass_b ? x_dec1 : '0;
      d_c1_neg <= ctl_pass_b ? x_c1_neg : '0;
    end else begin
      d_dec1   <= dec;
      d_c1_neg <= c_neg;
    end
  end

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec2   <= '0;
      c2_neg <= '0;
    end else begin
      dec2   <= dec;
      c2_neg <= c_neg;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= '0;
      frame_block <= '0;
      frame_mod   <= '0;
      est_valid   <= '0;
      cleared     <= '0;
    end else begin
      if (pass_a_start) begin
        running     <= n_running;
        frame_block <= n_block;
        frame_mod   <= n_mod;
        est_valid   <= n_valid;
        cleared     <= n_cleared;
      end else if (finish && desp_valid) begin
        for (int u = 0; u < USERS; u++) begin
          if (pass_b) begin
            if (d_rec.warm[u] && !cleared[u]) begin
              est_valid[u] <= 1'b1;
            end
          end else begin
            if (d_rec.active[u]) begin
              est_valid[u] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Despread request order
  // ---------------------------------------------------------------------------

  logic [7:0]    i_delay;
  logic [1:0]    i_user;
  logic          i_part;
  logic [2:0]    i_owned;
  logic [2:0]    i_chip;
  logic [7:0]    i_k;
  logic          i_real;
  logic [15:0]   i_chips;
  logic [2:0]    i_sf;
  logic [4:0]    i_mask;
  logic [4:0]    i_sym;
  logic [39:0]   i_ctx;

  assign i_delay = d_rec.delay[seg_f];
  assign i_user  = d_rec.user[seg_f];
  assign i_part  = desp_part[seg_f];
  assign i_real  = (seg_s < 6'd32);
  // The request is registered, so it serves the bank owned in the next cycle
  assign i_owned = ctl_slot + 3'd1 + {eng_id, 1'b0};
  assign i_chip  = i_owned - i_delay[3:1];
  assign i_k     = {seg_s[4:0], i_chip};
  assign i_chips = (i_user < 2'(USERS)) ? desp_chips[i_user] : 16'd0;
  assign i_sf    = (i_user < 2'(USERS)) ? d_rec.sf[i_user] : 3'd0;
  assign i_mask  = 5'((1 << i_sf) - 1);
  assign i_sym   = seg_s[4:0] >> i_sf;

  always_comb begin
    i_ctx          = '0;
    i_ctx[3:0]     = seg_f;
    i_ctx[5:4]     = i_user;
    i_ctx[6]       = i_part;
    i_ctx[7]       = pass_b;
    i_ctx[15:8]    = (i_user < 2'(USERS)) ? d_rec.beta[i_user] : 8'd0;
    i_ctx[18:16]   = i_sf;
    i_ctx[19]      = (i_user < 2'(USERS)) ? d_dec1[i_user][i_sym] : 1'b0;
    i_ctx[20]      = (i_user < 2'(USERS)) ? d_c1_neg[i_user] : 1'b0;
    i_ctx[21]      = (seg_s[4:0] & i_mask) == 5'd0;
    i_ctx[22]      = (seg_s[4:0] & i_mask) == i_mask;
    i_ctx[23]      = (seg_s == 6'd0);
    i_ctx[24]      = (seg_s == 6'd31);
    i_ctx[25]      = (seg_f == FB'(FINGERS - 1));
    i_ctx[30:26]   = i_sym;
    i_ctx[36:32]   = seg_s[4:0];
  end

  logic          st_valid;
  logic          st_real;
  logic          st_part;
  logic [2:0]    st_ph;
  logic [FB-1:0] st_f;
  logic [FB-1:0] st_prev;
  logic          st_has_prev;

  assign request_enable = pass_busy || bank_req_valid || tag_seg || st_valid || !rst_n;
  assign context_enable = (issue && seg_ph == 3'd0) || !rst_n;

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_ctx <= '0;
    end else begin
      tag_ctx <= i_ctx;
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_req_valid <= 1'b0;
      bank_req_addr  <= '0;
      tag_seg        <= 1'b0;
      tag_part       <= 1'b0;
      tag_first      <= 1'b0;
      tag_last       <= 1'b0;
      tag_s1_neg     <= 1'b0;
      tag_s2_neg     <= 1'b0;
      tag_cd_neg     <= 1'b0;
      st_valid       <= 1'b0;
      st_real        <= 1'b0;
      st_part        <= 1'b0;
      st_ph          <= '0;
      st_f           <= '0;
      st_prev        <= '0;
      st_has_prev    <= 1'b0;
    end else begin
      bank_req_valid <= issue && i_real && i_part;
      bank_req_addr  <= {desp_block[2:0], 9'd0} + {4'd0, i_delay} + {3'd0, i_k, 1'b0};
      tag_seg        <= issue && i_real;
      tag_part       <= i_part;
      tag_first      <= issue && i_real && (seg_ph == 3'd0);
      tag_last       <= (seg_ph == 3'd7);
      tag_s1_neg     <= i_chips[2*i_chip];
      tag_s2_neg     <= i_chips[2*i_chip+1];
      tag_cd_neg     <= i_chip[1];
      st_valid       <= issue;
      st_real        <= i_real;
      st_part        <= i_part;
      st_ph          <= seg_ph;
      st_f           <= seg_f;
      st_prev        <= (seg_f == '0) ? FB'(FINGERS - 1) : seg_f - FB'(1);
      st_has_prev    <= (seg_s != 6'd0) || (seg_f != '0);
    end
  end

  // State SRAM reads at fixed phases of the segment
  always_comb begin
    mem_req  = 1'b0;
    mem_addr = '0;
    mem_tag  = 2'd0;
    if (st_valid && st_ph == 3'd0 && st_real && st_part && pass_b) begin
      mem_req  = 1'b1;
      mem_addr = {2'b10, desp_slot, st_f};
      mem_tag  = 2'd0;
    end else if (st_valid && st_ph == 3'd1 && st_has_prev) begin
      mem_req  = 1'b1;
      mem_addr = {3'b010, st_prev, 1'b0};
      mem_tag  = 2'd1;
    end else if (st_valid && st_ph == 3'd4 && st_has_prev) begin
      mem_req  = 1'b1;
      mem_addr = {3'b010, st_prev, 1'b1};
      mem_tag  = 2'd2;
    end
  end

endmodule
