// =============================================================================
// eddy_engine.sv
// Hardened despread, combine and respread engine
// =============================================================================

module eddy_engine #(
  parameter int FINGERS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic [1:0]   eng_id,
  input  logic         ctl_strobe,
  input  logic [11:0]  ctl_block,
  input  logic         ctl_pass_start,
  input  logic         ctl_pass_b,
  input  logic [11:0]  ctl_period,
  input  logic         ctl_desp_valid,
  input  logic         ctl_resp_valid,
  input  logic [2:0]   ctl_slot,
  output logic         ctl_done,
  input  logic         rinv_valid,
  input  logic [3:0]   rinv_index,
  input  logic [15:0]  rinv_data,
  output logic         bank_req_valid,
  output logic [11:0]  bank_req_addr,
  input  logic         bank_rsp_valid,
  input  logic [63:0]  bank_rsp_data,
  output logic         regen_valid,
  input  logic         regen_ready,
  output logic [127:0] regen_data,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         sym_valid,
  input  logic         sym_ready,
  output logic [31:0]  sym_data
);

  localparam int USERS = FINGERS / 4;

  // Chains are stitched in the layout
  assign scan_out = 12'd0;

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------

  logic [11:0]                 set_block;
  logic                        set_after_drop;
  logic [1:0]                  set_slot;
  logic                        set_valid;
  logic [USERS-1:0]            set_mark;
  logic [USERS-1:0]            set_carry;
  logic [USERS-1:0]            set_drop_enable;
  logic                        symbol_drop;

  logic                        copy_req;
  logic [7:0]                  copy_addr;
  logic [63:0]                 copy_wdata;
  logic                        copy_gnt;
  logic                        copy_busy;
  logic                        load_valid;
  logic [2:0]                  load_word;
  logic [63:0]                 load_data;
  logic                        load_busy;
  logic                        code_ready;
  logic [3:0][63:0]            x_image;

  logic [USERS-1:0]            init_load;
  logic [1:0]                  desp_slot;
  logic [1:0]                  load_slot;
  logic                        load_hold;
  logic                        desp_step;
  logic [USERS-1:0]            catch_step;
  logic                        desp_store;
  logic [1:0]                  store_slot;
  logic [1:0]                  resp_slot;
  logic                        resp_step;
  logic [USERS-1:0][49:0]      desp_state;
  logic [USERS-1:0][15:0]      desp_chips;
  logic [USERS-1:0][15:0]      resp_chips;

  logic                        tag_seg;
  logic                        tag_part;
  logic                        tag_first;
  logic                        tag_last;
  logic                        tag_s1_neg;
  logic                        tag_s2_neg;
  logic                        tag_cd_neg;
  logic [39:0]                 tag_ctx;

  logic                        desp_req;
  logic [7:0]                  desp_addr;
  logic [1:0]                  desp_tag;
  logic                        desp_rvalid;
  logic [1:0]                  desp_rtag;
  logic [63:0]                 mem_rdata;
  logic [63:0]                 mem_rgain;
  logic [7:0]                  gain_beta;
  logic [7:0]                  desp_beta;
  logic [7:0]                  resp_beta_fetch;

  logic                        rinv_done;
  logic                        wgt_start;
  logic                        wgt_done;
  logic                        wgt_req;
  logic                        wgt_write;
  logic [7:0]                  wgt_addr;
  logic [63:0]                 wgt_wdata;
  logic                        wgt_gnt;
  logic                        wgt_rvalid;

  logic                        comb_busy;
  logic                        chest_busy;
  logic                        est_start;
  logic                        est_done;
  logic                        est_req;
  logic [7:0]                  est_addr;
  logic [63:0]                 est_wdata;
  logic                        est_gnt;
  logic [USERS-1:0][31:0]      dec;
  logic [USERS-1:0]            c_neg;
  logic [6:0]                  queue_free;
  logic [6:0]                  reserve;
  logic [USERS-1:0]            est_valid;
  logic [FINGERS-1:0]          desp_stage1;
  logic [USERS-1:0]            keep_latest;
  logic                        push_req;
  logic [31:0]                 push_data;
  logic                        push_gnt;

  logic                        stage2;
  logic [11:0]                 desp_block;
  logic [FINGERS-1:0]          desp_part;
  logic [FINGERS-1:0][1:0]     desp_user;
  logic [USERS-1:0][2:0]       desp_sf;
  logic [USERS-1:0][3:0]       desp_zshift;
  logic [USERS-1:0]            desp_send;
  logic [USERS-1:0][9:0]       desp_pmask;
  logic [USERS-1:0][9:0]       desp_pvalue;
  logic [USERS-1:0][3:0]       desp_nmod;

  logic                        resp_valid;
  logic                        resp_change;
  logic [FINGERS-1:0][7:0]     resp_delay;
  logic [FINGERS-1:0][1:0]     resp_user;
  logic [FINGERS-1:0]          resp_en;
  logic [USERS-1:0]            resp_warm;
  logic [USERS-1:0][7:0]       resp_beta;
  logic [USERS-1:0][2:0]       resp_sf;
  logic [USERS-1:0][31:0]      resp_dec1;
  logic [USERS-1:0]            resp_c1_neg;
  logic [USERS-1:0][31:0]      resp_dec2;
  logic [USERS-1:0]            resp_c2_neg;

  logic                        resp_req;
  logic [7:0]                  resp_addr;
  logic                        resp_tag;
  logic                        resp_gnt;
  logic                        resp_rvalid;
  logic                        resp_rtag;

  logic                        op_valid;
  logic [8:0]                  op_pos;
  logic [63:0]                 op_new;
  logic [63:0]                 op_old;
  logic                        op_change;
  logic [5:0]                  rounds_issued;
  logic [7:0]                  dmin;
  logic                        drain_want;
  logic [9:0]                  drain_front;

  logic [319:0]                tail;
  logic                        seg_done;
  logic [39:0]                 seg_ctx;
  logic                        rot_tail;

  logic                        dpcch_valid;
  logic [1:0]                  dpcch_user;
  logic [32:0]                 dpcch_prod;

  logic                        desp_active;
  logic                        chest_active;
  logic                        weight_active;
  logic                        state_active;
  logic                        resp_active;
  logic                        ring_active;

  logic                        units_idle;
  logic                        pass_busy;

  // The respread and the drain outlast the despread path
  assign units_idle = !desp_active && !comb_busy && !chest_active && !weight_active
                   && !state_active && !resp_active && !ring_active;

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  eng_cfg #(
    .FINGERS(FINGERS),
    .USERS  (USERS)
  ) u_cfg (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pass_busy     (pass_busy),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .ctl_strobe    (ctl_strobe),
    .ctl_block     (ctl_block),
    .ctl_pass_start(ctl_pass_start),
    .ctl_pass_b    (ctl_pass_b),
    .set_block     (set_block),
    .set_after_drop(set_after_drop),
    .set_slot      (set_slot),
    .set_valid     (set_valid),
    .set_mark      (set_mark),
    .set_carry     (set_carry),
    .set_drop_enable(set_drop_enable),
    .copy_req      (copy_req),
    .copy_addr     (copy_addr),
    .copy_wdata    (copy_wdata),
    .copy_gnt      (copy_gnt),
    .copy_busy     (copy_busy),
    .symbol_drop   (symbol_drop),
    .bank_req_valid(bank_req_valid),
    .bank_req_addr (bank_req_addr),
    .bank_rsp_valid(bank_rsp_valid)
  );

  eng_seq #(
    .FINGERS(FINGERS),
    .USERS  (USERS)
  ) u_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .units_idle    (units_idle),
    .pass_busy     (pass_busy),
    .eng_id        (eng_id),
    .ctl_pass_start(ctl_pass_start),
    .ctl_pass_b    (ctl_pass_b),
    .ctl_period    (ctl_period),
    .ctl_desp_valid(ctl_desp_valid),
    .ctl_resp_valid(ctl_resp_valid),
    .ctl_slot      (ctl_slot),
    .ctl_done      (ctl_done),
    .set_block     (set_block),
    .set_after_drop(set_after_drop),
    .set_mark      (set_mark),
    .set_carry     (set_carry),
    .set_drop_enable(set_drop_enable),
    .load_valid    (load_valid),
    .load_word     (load_word),
    .load_data     (load_data),
    .load_busy     (load_busy),
    .x_image       (x_image),
    .init_load     (init_load),
    .desp_slot     (desp_slot),
    .load_slot     (load_slot),
    .load_hold     (load_hold),
    .desp_step     (desp_step),
    .catch_step    (catch_step),
    .desp_store    (desp_store),
    .store_slot    (store_slot),
    .resp_slot     (resp_slot),
    .desp_chips    (desp_chips),
    .bank_req_valid(bank_req_valid),
    .bank_req_addr (bank_req_addr),
    .tag_seg       (tag_seg),
    .tag_part      (tag_part),
    .tag_first     (tag_first),
    .tag_last      (tag_last),
    .tag_s1_neg    (tag_s1_neg),
    .tag_s2_neg    (tag_s2_neg),
    .tag_cd_neg    (tag_cd_neg),
    .tag_ctx       (tag_ctx),
    .mem_req       (desp_req),
    .mem_addr      (desp_addr),
    .mem_tag       (desp_tag),
    .rinv_done     (rinv_done),
    .wgt_start     (wgt_start),
    .wgt_done      (wgt_done),
    .comb_busy     (comb_busy),
    .chest_busy    (chest_busy),
    .est_start     (est_start),
    .est_done      (est_done),
    .dec           (dec),
    .c_neg         (c_neg),
    .queue_free    (queue_free),
    .reserve       (reserve),
    .symbol_drop   (symbol_drop),
    .est_valid     (est_valid),
    .desp_stage1   (desp_stage1),
    .keep_latest   (keep_latest),
    .stage2        (stage2),
    .desp_block    (desp_block),
    .desp_part     (desp_part),
    .desp_user     (desp_user),
    .desp_sf       (desp_sf),
    .desp_zshift   (desp_zshift),
    .desp_send     (desp_send),
    .desp_pmask    (desp_pmask),
    .desp_pvalue   (desp_pvalue),
    .desp_nmod     (desp_nmod),
    .resp_valid    (resp_valid),
    .resp_change   (resp_change),
    .resp_delay    (resp_delay),
    .resp_user     (resp_user),
    .resp_en       (resp_en),
    .resp_warm     (resp_warm),
    .resp_beta     (resp_beta),
    .resp_sf       (resp_sf),
    .resp_dec1     (resp_dec1),
    .resp_c1_neg   (resp_c1_neg),
    .resp_dec2     (resp_dec2),
    .resp_c2_neg   (resp_c2_neg)
  );

  eng_code #(
    .USERS(USERS)
  ) u_code (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load_valid(load_valid),
    .load_word (load_word),
    .load_data (load_data),
    .stage2    (stage2),
    .init_load (init_load),
    .desp_step (desp_step),
    .catch_step(catch_step),
    .resp_step (resp_step),
    .desp_state(desp_state),
    .desp_chips(desp_chips),
    .resp_chips(resp_chips)
  );

  // The despread and respread reads never return in the same cycle
  assign gain_beta = desp_rvalid ? desp_beta : resp_beta_fetch;

  eng_state #(
    .USERS(USERS)
  ) u_state (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pass_busy  (pass_busy),
    .active     (state_active),
    .desp_req   (desp_req),
    .desp_addr  (desp_addr),
    .desp_tag   (desp_tag),
    .desp_rvalid(desp_rvalid),
    .desp_rtag  (desp_rtag),
    .copy_req   (copy_req),
    .copy_addr  (copy_addr),
    .copy_wdata (copy_wdata),
    .copy_gnt   (copy_gnt),
    .wgt_req    (wgt_req),
    .wgt_write  (wgt_write),
    .wgt_addr   (wgt_addr),
    .wgt_wdata  (wgt_wdata),
    .wgt_gnt    (wgt_gnt),
    .wgt_rvalid (wgt_rvalid),
    .est_req    (est_req),
    .est_addr   (est_addr),
    .est_wdata  (est_wdata),
    .est_gnt    (est_gnt),
    .resp_req   (resp_req),
    .resp_addr  (resp_addr),
    .resp_tag   (resp_tag),
    .resp_gnt   (resp_gnt),
    .resp_rvalid(resp_rvalid),
    .resp_rtag  (resp_rtag),
    .rdata      (mem_rdata),
    .gain_beta  (gain_beta),
    .rgain      (mem_rgain),
    .pass_start (ctl_pass_start),
    .stage2     (stage2),
    .desp_slot  (desp_slot),
    .load_slot  (load_slot),
    .load_hold  (load_hold),
    .resp_slot  (resp_slot),
    .set_slot   (set_slot),
    .set_valid  (set_valid),
    .copy_busy  (copy_busy),
    .desp_store (desp_store),
    .store_slot (store_slot),
    .code_state (desp_state),
    .x_image    (x_image),
    .load_valid (load_valid),
    .load_word  (load_word),
    .load_data  (load_data),
    .code_ready (code_ready),
    .load_busy  (load_busy),
    .push_req   (push_req),
    .push_data  (push_data),
    .push_gnt   (push_gnt),
    .reserve    (reserve),
    .queue_free (queue_free),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_data   (sym_data)
  );

  eng_despread #(
    .FINGERS(FINGERS)
  ) u_despread (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pass_busy     (pass_busy),
    .active        (desp_active),
    .tag_seg       (tag_seg),
    .tag_part      (tag_part),
    .tag_first     (tag_first),
    .tag_last      (tag_last),
    .tag_s1_neg    (tag_s1_neg),
    .tag_s2_neg    (tag_s2_neg),
    .tag_cd_neg    (tag_cd_neg),
    .tag_ctx       (tag_ctx),
    .h1_valid      (desp_rvalid && desp_rtag == 2'd0),
    .h1_data       (mem_rdata),
    .g1_data       (mem_rgain),
    .beta          (desp_beta),
    .bank_rsp_valid(bank_rsp_valid),
    .bank_rsp_data (bank_rsp_data),
    .rot_tail      (rot_tail),
    .tail          (tail),
    .seg_done      (seg_done),
    .seg_ctx       (seg_ctx)
  );

  eng_combine #(
    .USERS(USERS)
  ) u_combine (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pass_busy  (pass_busy),
    .eng_id     (eng_id),
    .block      (desp_block),
    .stage2     (stage2),
    .user_sf    (desp_sf),
    .user_zshift(desp_zshift),
    .user_send  (desp_send),
    .seg_done   (seg_done),
    .seg_ctx    (seg_ctx),
    .tail       (tail),
    .w0_valid   (desp_rvalid && desp_rtag == 2'd1),
    .w1_valid   (desp_rvalid && desp_rtag == 2'd2),
    .w_data     (mem_rdata),
    .dpcch_valid(dpcch_valid),
    .dpcch_user (dpcch_user),
    .dpcch_prod (dpcch_prod),
    .push_req   (push_req),
    .push_data  (push_data),
    .push_gnt   (push_gnt),
    .dec        (dec),
    .busy       (comb_busy)
  );

  eng_chest #(
    .FINGERS(FINGERS),
    .USERS  (USERS)
  ) u_chest (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pass_busy  (pass_busy),
    .active     (chest_active),
    .pass_start (ctl_pass_start),
    .stage2     (stage2),
    .slot       (desp_slot),
    .fing_part  (desp_part),
    .fing_user  (desp_user),
    .keep_latest(keep_latest),
    .pilot_mask (desp_pmask),
    .pilot_value(desp_pvalue),
    .slot_symbol(desp_nmod),
    .dpcch_valid(dpcch_valid),
    .dpcch_user (dpcch_user),
    .dpcch_prod (dpcch_prod),
    .tail_c     (tail[319:160]),
    .est_start  (est_start),
    .rot_tail   (rot_tail),
    .est_req    (est_req),
    .est_addr   (est_addr),
    .est_wdata  (est_wdata),
    .est_gnt    (est_gnt),
    .est_done   (est_done),
    .c_neg      (c_neg),
    .busy       (chest_busy)
  );

  eng_weight #(
    .FINGERS(FINGERS),
    .USERS  (USERS)
  ) u_weight (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .pass_busy (pass_busy),
    .active    (weight_active),
    .pass_start(ctl_pass_start),
    .rinv_valid(rinv_valid),
    .rinv_index(rinv_index),
    .rinv_data (rinv_data),
    .rinv_done (rinv_done),
    .start     (wgt_start),
    .stage2    (stage2),
    .slot      (desp_slot),
    .fing_stage1(desp_stage1),
    .fing_user (desp_user),
    .est_valid (est_valid),
    .mem_req   (wgt_req),
    .mem_write (wgt_write),
    .mem_addr  (wgt_addr),
    .mem_wdata (wgt_wdata),
    .mem_gnt   (wgt_gnt),
    .mem_rvalid(wgt_rvalid),
    .mem_rdata (mem_rdata),
    .done      (wgt_done)
  );

  eng_respread #(
    .FINGERS(FINGERS),
    .USERS  (USERS)
  ) u_respread (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pass_busy    (pass_busy),
    .active       (resp_active),
    .pass_start   (ctl_pass_start),
    .code_ready   (code_ready),
    .resp_valid   (resp_valid),
    .change       (resp_change),
    .slot         (resp_slot),
    .fing_delay   (resp_delay),
    .fing_user    (resp_user),
    .fing_en      (resp_en),
    .user_warm    (resp_warm),
    .user_beta    (resp_beta),
    .user_sf      (resp_sf),
    .dec1         (resp_dec1),
    .c1_neg       (resp_c1_neg),
    .dec2         (resp_dec2),
    .c2_neg       (resp_c2_neg),
    .mem_req      (resp_req),
    .mem_addr     (resp_addr),
    .mem_tag      (resp_tag),
    .mem_gnt      (resp_gnt),
    .mem_rvalid   (resp_rvalid),
    .mem_rtag     (resp_rtag),
    .mem_rdata    (mem_rdata),
    .mem_rgain    (mem_rgain),
    .fetch_beta   (resp_beta_fetch),
    .code_step    (resp_step),
    .chips        (resp_chips),
    .op_valid     (op_valid),
    .op_pos       (op_pos),
    .op_new       (op_new),
    .op_old       (op_old),
    .op_change    (op_change),
    .rounds_issued(rounds_issued),
    .dmin         (dmin),
    .drain_want   (drain_want),
    .drain_front  (drain_front)
  );

  eng_ring u_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pass_busy    (pass_busy),
    .active       (ring_active),
    .pass_start   (ctl_pass_start),
    .op_valid     (op_valid),
    .op_pos       (op_pos),
    .op_new       (op_new),
    .op_old       (op_old),
    .op_change    (op_change),
    .rounds_issued(rounds_issued),
    .dmin         (dmin),
    .drain_want   (drain_want),
    .drain_front  (drain_front),
    .regen_valid  (regen_valid),
    .regen_ready  (regen_ready),
    .regen_data   (regen_data)
  );

  logic unused_inputs;
  assign unused_inputs = ^{test_mode, scan_in};

endmodule
