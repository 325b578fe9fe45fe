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
  output logic                        set_after_drop,
  input  logic [USERS-1:0]            set_mark,
  input  logic [USERS-1:0]            set_carry,
  input  logic [USERS-1:0]            set_drop_enable,

  // Preloaded words and the block record written back
  input  logic                        load_valid,
  input  logic [2:0]                  load_word,
  input  logic [63:0]                 load_data,
  input  logic                        load_busy,
  output logic [3:0][63:0]            x_image,

  // Codes
  output logic [USERS-1:0]            init_load,
  output logic [1:0]                  desp_slot,
  output logic [1:0]                  load_slot,
  output logic                        load_hold,
  output logic                        desp_step,
  output logic [USERS-1:0]            catch_step,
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
  // Block records
  // ---------------------------------------------------------------------------

  // The despread always reads d_rec and the respread r_rec. At every pass
  // start r_rec takes d_rec, and the preload then fills d_rec: pass A from the
  // configuration set, pass B from the record of block m-1 that the previous
  // pass B wrote from its r_rec.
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
  logic [USERS-1:0][31:0]       d_dec1;
  logic [USERS-1:0]             d_c1_neg;
  logic [USERS-1:0][31:0]       r_dec1;
  logic [USERS-1:0]             r_c1_neg;
  logic [USERS-1:0][31:0]       dec2;
  logic [USERS-1:0]             c2_neg;

  // d_rec in three groups of one preload word each
  logic [USERS-1:0][2:0]        d_sf;
  logic [USERS-1:0][3:0]        d_zshift;
  logic [USERS-1:0][7:0]        d_beta;
  logic [USERS-1:0][3:0]        d_nmod;
  logic [USERS-1:0]             d_active;
  logic [USERS-1:0]             d_warm;
  logic [63:0]                  d_low;
  logic [63:0]                  d_high;

  // Copy of the fields that the queue reservation reads at the start of pass B
  logic [USERS-1:0][2:0]        x_sf;
  logic [USERS-1:0]             x_warm;

  // Pass latch
  logic                         pass_b;
  logic [11:0]                  period;
  logic                         after_drop;

  // User frame state
  logic [USERS-1:0]             running;
  logic [USERS-1:0][7:0]        frame_block;
  logic [USERS-1:0][3:0]        frame_mod;

  logic [USERS-1:0][15:0]       set_ctrl;
  logic [USERS-1:0][11:0]       set_frame;
  logic [USERS-1:0]             n_running;
  logic [USERS-1:0][7:0]        n_block;
  logic [USERS-1:0][3:0]        n_mod;
  logic [USERS-1:0]             n_valid;
  logic [USERS-1:0]             n_load;
  logic [USERS-1:0]             n_cleared;
  logic [USERS-1:0]             n_catch;
  logic [USERS-1:0]             cleared;
  logic [USERS-1:0]             catch_user;
  logic [USERS-1:0]             need_pilot;
  logic [USERS-1:0]             pilot_now;

  logic                         take_head;
  logic                         take_dec;
  logic                         take_low;
  logic                         take_high;
  logic                         set_head;

  assign take_head = load_valid && load_word == 3'd4;
  assign take_dec  = load_valid && load_word == 3'd5;
  assign take_low  = load_valid && load_word == 3'd6;
  assign take_high = load_valid && load_word == 3'd7;
  assign set_head  = take_head && !pass_b;

  assign set_block = ctl_period;
  assign set_ctrl  = load_data[16*USERS-1:0];
  assign set_frame = load_data[32 +: 12*USERS];

  // After a dropped period the frame steps two blocks, through block m-1.
  // That block takes its own enable bits and this set's frame start.
  logic [USERS-1:0]             start_now;
  logic [USERS-1:0]             start_before;
  logic [USERS-1:0]             run_before;
  logic [7:0]                   step;

  assign step = after_drop ? 8'd2 : 8'd1;

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      start_now[u]    = (period == set_frame[u]);
      start_before[u] = after_drop && set_drop_enable[u] && (period - 12'd1 == set_frame[u]);
      run_before[u]   = running[u] && (!after_drop || set_drop_enable[u]);
    end
  end

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      n_running[u] = 1'b0;
      n_block[u]   = frame_block[u];
      n_mod[u]     = frame_mod[u];
      n_valid[u]   = est_valid[u] && (run_before[u] || start_before[u]);
      n_load[u]    = 1'b0;
      n_cleared[u] = after_drop && !run_before[u] && !start_before[u];
      n_catch[u]   = 1'b0;
      // A running user steps ahead of any frame start, so the 12-bit block
      // count coming round to USER_FRAME_u never restarts its frame
      if (!set_ctrl[u][15]) begin
        n_valid[u]   = 1'b0;
        n_cleared[u] = 1'b1;
      end else if (run_before[u]) begin
        n_running[u] = 1'b1;
        n_catch[u]   = after_drop;
        if (frame_block[u] + step == 8'd150) begin
          n_block[u] = 8'd0;
          n_mod[u]   = 4'd0;
          n_load[u]  = 1'b1;
          n_catch[u] = 1'b0;
        end else if (frame_block[u] + step == 8'd151) begin
          n_block[u] = 8'd1;
          n_mod[u]   = 4'd1;
          n_load[u]  = 1'b1;
        end else begin
          n_block[u] = frame_block[u] + step;
          n_mod[u]   = (frame_mod[u] + 4'(step) >= 4'd10) ? frame_mod[u] + 4'(step) - 4'd10
                                                           : frame_mod[u] + 4'(step);
        end
      end else if (start_before[u]) begin
        n_running[u] = 1'b1;
        n_block[u]   = 8'd1;
        n_mod[u]     = 4'd1;
        n_load[u]    = 1'b1;
        n_catch[u]   = 1'b1;
      end else if (start_now[u]) begin
        n_running[u] = 1'b1;
        n_block[u]   = 8'd0;
        n_mod[u]     = 4'd0;
        n_load[u]    = 1'b1;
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

  // ---------------------------------------------------------------------------
  // Pass latch and block views
  // ---------------------------------------------------------------------------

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
      after_drop <= 1'b0;
      desp_valid <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      pass_b     <= ctl_pass_b;
      period     <= ctl_period;
      after_drop <= set_after_drop;
      desp_valid <= ctl_desp_valid;
      resp_valid <= ctl_resp_valid;
    end
  end

  // The pass B before a pass A is of period m-2 when the top dropped m-1.
  // Periods differ by 0 (after a reset), 1 or 2, so two bits tell them apart.
  assign set_after_drop = !ctl_pass_b && (ctl_period[1:0] - period[1:0] == 2'd2);

  assign stage2      = pass_b;
  assign resp_change = !pass_b;
  assign desp_block  = pass_b ? period - 12'd1 : period;
  assign resp_block  = pass_b ? period[1:0] : period[1:0] - 2'd2;
  assign desp_slot   = desp_block[1:0];
  assign load_slot   = (after_drop && !pass_b) ? desp_slot - 2'd1 : desp_slot;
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
      need = 7'(6'd32 >> x_sf[u]);
      if (ctl_desp_valid && x_warm[u]) begin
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

  assign control_enable = pass_busy || wgt_start || est_start || desp_store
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
      est_start   <= 1'b0;
      desp_store  <= 1'b0;
    end else begin
      wgt_start  <= 1'b0;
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
            if (rinv_done && !load_busy) begin
              wgt_start <= 1'b1;
              phase     <= P_WEIGHTS;
            end
          end
          P_WEIGHTS: begin
            if (wgt_done) begin
              phase <= P_LOAD;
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
              if (seg_f == FB'(FINGERS - 1) || seg_s == 6'd33) begin
                seg_f <= '0;
                seg_s <= seg_s + 6'd1;
              end else begin
                seg_f <= seg_f + FB'(1);
              end
              if (seg_s == 6'd33) begin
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
            if (!load_busy) begin
              ctl_done <= 1'b1;
              phase    <= P_DONE;
            end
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

  assign finish = (phase == P_FINISH) && !load_busy && !ctl_pass_start;

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      d_rec.delay[f] = (f < 4) ? d_low[11*(f%4) +: 8] : d_high[11*(f%4) +: 8];
      d_rec.user[f]  = (f < 4) ? d_low[11*(f%4)+8 +: 2] : d_high[11*(f%4)+8 +: 2];
      d_rec.en[f]    = (f < 4) ? d_low[11*(f%4)+10] : d_high[11*(f%4)+10];
    end
    d_rec.pmask[0]  = d_low[44 +: 10];
    d_rec.pvalue[0] = d_low[54 +: 10];
    d_rec.pmask[1]  = d_high[44 +: 10];
    d_rec.pvalue[1] = d_high[54 +: 10];
    d_rec.sf        = d_sf;
    d_rec.zshift    = d_zshift;
    d_rec.beta      = d_beta;
    d_rec.nmod      = d_nmod;
    d_rec.active    = d_active;
    d_rec.warm      = d_warm;
  end

  // Written by pass B at the preload's end, read by the next pass B
  always_comb begin
    x_image[0] = {20'd0, r_c1_neg, r_rec.warm, r_rec.active, r_rec.nmod, r_rec.beta,
                  r_rec.zshift, r_rec.sf};
    x_image[1] = r_dec1;
    x_image[2] = {r_rec.pvalue[0], r_rec.pmask[0], 20'd0, 24'd0};
    x_image[3] = {r_rec.pvalue[1], r_rec.pmask[1], 20'd0, 24'd0};
    for (int f = 0; f < FINGERS; f++) begin
      x_image[2 + f/4][11*(f%4) +: 11] = {r_rec.en[f], r_rec.user[f], r_rec.delay[f]};
    end
  end

  logic rec_enable;
  logic head_enable;
  logic low_enable;
  logic high_enable;
  logic rec_clk;
  logic head_clk;
  logic low_clk;
  logic high_clk;

  assign rec_enable  = ctl_pass_start || !rst_n;
  assign head_enable = take_head || !rst_n;
  assign low_enable  = take_low || !rst_n;
  assign high_enable = take_high || !rst_n;

  eddy_clock_gate u_gate_rec (
    .clk      (clk),
    .enable   (rec_enable),
    .scan_en  (scan_en),
    .gated_clk(rec_clk)
  );

  eddy_clock_gate u_gate_head (
    .clk      (clk),
    .enable   (head_enable),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  eddy_clock_gate u_gate_low (
    .clk      (clk),
    .enable   (low_enable),
    .scan_en  (scan_en),
    .gated_clk(low_clk)
  );

  eddy_clock_gate u_gate_high (
    .clk      (clk),
    .enable   (high_enable),
    .scan_en  (scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge rec_clk or negedge rst_n) begin
    if (!rst_n) begin
      r_rec    <= '0;
      r_dec1   <= '0;
      r_c1_neg <= '0;
      x_sf     <= '0;
      x_warm   <= '0;
    end else begin
      r_rec    <= d_rec;
      r_dec1   <= d_dec1;
      r_c1_neg <= d_c1_neg;
      x_sf     <= r_rec.sf;
      x_warm   <= r_rec.warm;
    end
  end

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_sf     <= '0;
      d_zshift <= '0;
      d_beta   <= '0;
      d_nmod   <= '0;
      d_active <= '0;
      d_warm   <= '0;
    end else if (pass_b) begin
      {d_warm, d_active, d_nmod, d_beta, d_zshift, d_sf} <= load_data[0 +: 42];
    end else begin
      for (int u = 0; u < USERS; u++) begin
        d_sf[u]     <= (set_ctrl[u][2:0] > 3'd5) ? 3'd5 : set_ctrl[u][2:0];
        d_zshift[u] <= set_ctrl[u][6:3];
        d_beta[u]   <= set_ctrl[u][14:7];
        d_nmod[u]   <= n_mod[u];
        d_active[u] <= n_running[u];
        d_warm[u]   <= n_running[u] && n_valid[u];
      end
    end
  end

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_low <= '0;
    end else begin
      d_low <= load_data;
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_high <= '0;
    end else begin
      d_high <= load_data;
    end
  end

  // Decisions of the pass, loaded at its start and its finish
  logic stage1_enable;
  logic stage2_enable;
  logic stage1_clk;
  logic stage2_clk;

  assign stage1_enable = ctl_pass_start || (pass_b && (take_head || take_dec))
                      || (finish && desp_valid && !pass_b) || !rst_n;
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
      d_dec1   <= '0;
      d_c1_neg <= '0;
    end else if (take_head && pass_b) begin
      d_c1_neg <= load_data[42 +: USERS];
    end else if (take_dec && pass_b) begin
      d_dec1 <= load_data;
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
      init_load   <= '0;
      catch_user  <= '0;
      need_pilot  <= '0;
    end else begin
      if (set_head) begin
        running     <= n_running;
        frame_block <= n_block;
        frame_mod   <= n_mod;
        est_valid   <= n_valid;
        cleared     <= n_cleared;
        init_load   <= n_load;
        catch_user  <= n_catch;
        need_pilot  <= (need_pilot & n_running) | set_carry;
      end else if (finish && desp_valid) begin
        for (int u = 0; u < USERS; u++) begin
          if (pass_b) begin
            if (d_rec.warm[u] && !cleared[u]) begin
              est_valid[u] <= 1'b1;
            end
          end else begin
            // After marks carried from a dropped block, only an estimate made
            // at a pilot symbol makes the user warm
            if (d_rec.active[u] && (!need_pilot[u] || pilot_now[u])) begin
              est_valid[u]  <= 1'b1;
              need_pilot[u] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Code catch-up after a dropped period
  // ---------------------------------------------------------------------------

  // The code states read for the dropped block are stepped 256 chips, 8 a
  // cycle, after the preload's frame starts. The write-back to the block's
  // slot waits for the last step.
  logic [5:0] catch_left;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_hold  <= 1'b0;
      catch_left <= '0;
    end else begin
      if (ctl_pass_start) begin
        load_hold  <= set_after_drop;
        catch_left <= '0;
      end else if (take_dec && load_hold) begin
        catch_left <= 6'd32;
      end else if (catch_left != '0) begin
        catch_left <= catch_left - 6'd1;
        if (catch_left == 6'd1) begin
          load_hold <= 1'b0;
        end
      end
    end
  end

  assign catch_step = (catch_left != '0) ? catch_user : '0;

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      pilot_now[u] = d_rec.pmask[u][d_rec.nmod[u]];
    end
  end

  // ---------------------------------------------------------------------------
  // Despread request order
  // ---------------------------------------------------------------------------

  logic [7:0]    i_delay;
  logic [1:0]    i_user;
  logic          i_part;
  logic          i_rotate;
  logic          i_dpcch;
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
  // Round 32 reads no samples. It only turns the accumulator file, one finger
  // a segment, so that the DPCCH sums pass the shared multiplier.
  assign i_rotate = (seg_s < 6'd33);
  assign i_dpcch  = (seg_s == 6'd32);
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
    i_ctx[21]      = i_real && (seg_s[4:0] & i_mask) == 5'd0;
    i_ctx[22]      = i_real && (seg_s[4:0] & i_mask) == i_mask;
    i_ctx[23]      = (seg_s == 6'd0);
    i_ctx[24]      = i_dpcch;
    i_ctx[25]      = i_real && (seg_f == FB'(FINGERS - 1));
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
      tag_seg        <= issue && i_rotate;
      tag_part       <= i_part && i_real;
      tag_first      <= issue && i_rotate && (seg_ph == 3'd0);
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
