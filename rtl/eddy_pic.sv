// =============================================================================
// eddy_pic.sv
// Eddy-PIC top level
// =============================================================================

module eddy_pic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_block,

  output logic [31:0] sym_data,
  output logic        sym_valid,
  input  logic        sym_ready,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [56:0] scan_in,
  output logic [56:0] scan_out
);

  localparam int FINGERS   = 8;
  localparam int COV_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic ctrl_rst_n;
  logic core_sync_n;
  logic ctrl_sync_n;

  eddy_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset (
    .clk       (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_n),
    .rst_sync_n (core_sync_n)
  );

  eddy_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n   (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (ctrl_rst_n),
    .rst_sync_n (ctrl_sync_n)
  );

  // One more synchronizer at each engine's port, so that the core reset
  // crosses the die to two flops only and each engine's own reset tree
  // starts at its corner. The engines leave reset two cycles after the top.
  logic [3:0] engine_rst_n;

  for (genvar engine = 0; engine < 4; engine++) begin : g_engine_reset
    eddy_reset_sync u_reset (
      .clk       (clk),
      .rst_in_n   (core_rst_n),
      .test_mode  (test_mode),
      .rst_out_n  (engine_rst_n[engine]),
      .rst_sync_n ()
    );
  end

  // ---------------------------------------------------------------------------
  // Engine nets
  // ---------------------------------------------------------------------------

  logic              ctl_strobe;
  logic [11:0]       ctl_block;
  logic              ctl_pass_start;
  logic              ctl_pass_b;
  logic [11:0]       ctl_period;
  logic              ctl_desp_valid;
  logic              ctl_resp_valid;
  logic [2:0]        ctl_slot;
  logic [3:0]        ctl_done;

  logic              rinv_valid;
  logic [3:0]        rinv_index;
  logic [15:0]       rinv_data;

  logic [3:0]        bank_req_valid;
  logic [3:0][11:0]  bank_req_addr;
  logic [3:0]        bank_rsp_valid;
  logic [3:0][63:0]  bank_rsp_data;

  logic [3:0]        regen_valid;
  logic              regen_ready;
  logic [3:0][127:0] regen_data;

  logic [3:0]        reg_valid;
  logic              reg_write;
  logic [7:0]        reg_addr;
  logic [31:0]       reg_wdata;
  logic [3:0]        reg_ack;
  logic [3:0][31:0]  reg_rdata;

  logic [3:0]        eng_sym_valid;
  logic [3:0]        eng_sym_ready;
  logic [3:0][31:0]  eng_sym_data;

  // ---------------------------------------------------------------------------
  // Engines
  // ---------------------------------------------------------------------------

  eddy_engine u_engine0 (
    .clk            (clk),
    .rst_n          (engine_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:0]),
    .scan_out       (scan_out[11:0]),
    .eng_id         (2'd0),
    .ctl_strobe     (ctl_strobe),
    .ctl_block      (ctl_block),
    .ctl_pass_start (ctl_pass_start),
    .ctl_pass_b     (ctl_pass_b),
    .ctl_period     (ctl_period),
    .ctl_desp_valid (ctl_desp_valid),
    .ctl_resp_valid (ctl_resp_valid),
    .ctl_slot       (ctl_slot),
    .ctl_done       (ctl_done[0]),
    .rinv_valid     (rinv_valid),
    .rinv_index     (rinv_index),
    .rinv_data      (rinv_data),
    .bank_req_valid (bank_req_valid[0]),
    .bank_req_addr  (bank_req_addr[0]),
    .bank_rsp_valid (bank_rsp_valid[0]),
    .bank_rsp_data  (bank_rsp_data[0]),
    .regen_valid    (regen_valid[0]),
    .regen_ready    (regen_ready),
    .regen_data     (regen_data[0]),
    .reg_valid      (reg_valid[0]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[0]),
    .reg_rdata      (reg_rdata[0]),
    .sym_valid      (eng_sym_valid[0]),
    .sym_ready      (eng_sym_ready[0]),
    .sym_data       (eng_sym_data[0])
  );

  eddy_engine u_engine1 (
    .clk            (clk),
    .rst_n          (engine_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:12]),
    .scan_out       (scan_out[23:12]),
    .eng_id         (2'd1),
    .ctl_strobe     (ctl_strobe),
    .ctl_block      (ctl_block),
    .ctl_pass_start (ctl_pass_start),
    .ctl_pass_b     (ctl_pass_b),
    .ctl_period     (ctl_period),
    .ctl_desp_valid (ctl_desp_valid),
    .ctl_resp_valid (ctl_resp_valid),
    .ctl_slot       (ctl_slot),
    .ctl_done       (ctl_done[1]),
    .rinv_valid     (rinv_valid),
    .rinv_index     (rinv_index),
    .rinv_data      (rinv_data),
    .bank_req_valid (bank_req_valid[1]),
    .bank_req_addr  (bank_req_addr[1]),
    .bank_rsp_valid (bank_rsp_valid[1]),
    .bank_rsp_data  (bank_rsp_data[1]),
    .regen_valid    (regen_valid[1]),
    .regen_ready    (regen_ready),
    .regen_data     (regen_data[1]),
    .reg_valid      (reg_valid[1]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[1]),
    .reg_rdata      (reg_rdata[1]),
    .sym_valid      (eng_sym_valid[1]),
    .sym_ready      (eng_sym_ready[1]),
    .sym_data       (eng_sym_data[1])
  );

  eddy_engine u_engine2 (
    .clk            (clk),
    .rst_n          (engine_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:24]),
    .scan_out       (scan_out[35:24]),
    .eng_id         (2'd2),
    .ctl_strobe     (ctl_strobe),
    .ctl_block      (ctl_block),
    .ctl_pass_start (ctl_pass_start),
    .ctl_pass_b     (ctl_pass_b),
    .ctl_period     (ctl_period),
    .ctl_desp_valid (ctl_desp_valid),
    .ctl_resp_valid (ctl_resp_valid),
    .ctl_slot       (ctl_slot),
    .ctl_done       (ctl_done[2]),
    .rinv_valid     (rinv_valid),
    .rinv_index     (rinv_index),
    .rinv_data      (rinv_data),
    .bank_req_valid (bank_req_valid[2]),
    .bank_req_addr  (bank_req_addr[2]),
    .bank_rsp_valid (bank_rsp_valid[2]),
    .bank_rsp_data  (bank_rsp_data[2]),
    .regen_valid    (regen_valid[2]),
    .regen_ready    (regen_ready),
    .regen_data     (regen_data[2]),
    .reg_valid      (reg_valid[2]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[2]),
    .reg_rdata      (reg_rdata[2]),
    .sym_valid      (eng_sym_valid[2]),
    .sym_ready      (eng_sym_ready[2]),
    .sym_data       (eng_sym_data[2])
  );

  eddy_engine u_engine3 (
    .clk            (clk),
    .rst_n          (engine_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:36]),
    .scan_out       (scan_out[47:36]),
    .eng_id         (2'd3),
    .ctl_strobe     (ctl_strobe),
    .ctl_block      (ctl_block),
    .ctl_pass_start (ctl_pass_start),
    .ctl_pass_b     (ctl_pass_b),
    .ctl_period     (ctl_period),
    .ctl_desp_valid (ctl_desp_valid),
    .ctl_resp_valid (ctl_resp_valid),
    .ctl_slot       (ctl_slot),
    .ctl_done       (ctl_done[3]),
    .rinv_valid     (rinv_valid),
    .rinv_index     (rinv_index),
    .rinv_data      (rinv_data),
    .bank_req_valid (bank_req_valid[3]),
    .bank_req_addr  (bank_req_addr[3]),
    .bank_rsp_valid (bank_rsp_valid[3]),
    .bank_rsp_data  (bank_rsp_data[3]),
    .regen_valid    (regen_valid[3]),
    .regen_ready    (regen_ready),
    .regen_data     (regen_data[3]),
    .reg_valid      (reg_valid[3]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[3]),
    .reg_rdata      (reg_rdata[3]),
    .sym_valid      (eng_sym_valid[3]),
    .sym_ready      (eng_sym_ready[3]),
    .sym_data       (eng_sym_data[3])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[56:48] = 9'd0;

  // ---------------------------------------------------------------------------
  // Sequencer and sample writes
  // ---------------------------------------------------------------------------

  logic        in_valid;
  logic        in_block;
  logic        in_accept;
  logic [2:0]  resp_block;
  logic        resid_done;
  logic        set_strobe_off;
  logic        set_strobe_missing;
  logic        set_overrun;
  logic        set_overflow;
  logic [13:0] period_max;
  logic [13:0] period_last;
  logic [11:0] period_drops;
  logic        pass_busy;

  logic        smp_issue_next;
  logic [2:0]  smp_bank_next;
  logic        resid_write_next;
  logic [2:0]  resid_bank_next;
  logic        smp_wr_valid;
  logic [11:0] smp_wr_addr;
  logic [63:0] smp_wr_data;

  top_seq u_seq (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .smp_valid          (in_valid),
    .smp_block          (in_block),
    .smp_accept         (in_accept),
    .ctl_strobe         (ctl_strobe),
    .ctl_block          (ctl_block),
    .ctl_pass_start     (ctl_pass_start),
    .ctl_pass_b         (ctl_pass_b),
    .ctl_period         (ctl_period),
    .ctl_desp_valid     (ctl_desp_valid),
    .ctl_resp_valid     (ctl_resp_valid),
    .ctl_slot           (ctl_slot),
    .resp_bank_block    (resp_block),
    .eng_done           (ctl_done),
    .resid_done         (resid_done),
    .pass_busy          (pass_busy),
    .set_strobe_off     (set_strobe_off),
    .set_strobe_missing (set_strobe_missing),
    .set_overrun        (set_overrun),
    .period_max         (period_max),
    .period_last        (period_last),
    .period_drops       (period_drops)
  );

  top_smp u_smp (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .smp_data         (smp_data),
    .smp_valid        (smp_valid),
    .smp_block        (smp_block),
    .in_valid         (in_valid),
    .in_block         (in_block),
    .in_accept        (in_accept),
    .slot             (ctl_slot),
    .resid_write_next (resid_write_next),
    .resid_bank_next  (resid_bank_next),
    .issue_next       (smp_issue_next),
    .issue_bank_next  (smp_bank_next),
    .write_valid      (smp_wr_valid),
    .write_addr       (smp_wr_addr),
    .write_data       (smp_wr_data),
    .set_overflow     (set_overflow)
  );

  // ---------------------------------------------------------------------------
  // Banks and crossbar
  // ---------------------------------------------------------------------------

  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0][8:0]  bank_addr;
  logic [7:0][63:0] bank_wdata;
  logic [7:0][63:0] bank_data;

  logic             res_rd_valid;
  logic [11:0]      res_rd_addr;
  logic             res_wr_valid;
  logic [11:0]      res_wr_addr;
  logic [63:0]      res_wr_data;

  top_xbar u_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .slot        (ctl_slot),
    .req_valid   (bank_req_valid),
    .req_addr    (bank_req_addr),
    .rsp_valid   (bank_rsp_valid),
    .rsp_data    (bank_rsp_data),
    .smp_valid   (smp_wr_valid),
    .smp_addr    (smp_wr_addr),
    .smp_data    (smp_wr_data),
    .wr_valid    (res_wr_valid),
    .wr_addr     (res_wr_addr),
    .wr_data     (res_wr_data),
    .rd_valid    (res_rd_valid),
    .rd_addr     (res_rd_addr),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_data   (bank_data)
  );

  top_bank u_bank (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .pass_busy   (pass_busy),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_data   (bank_data)
  );

  // ---------------------------------------------------------------------------
  // Residual update, covariance and solver
  // ---------------------------------------------------------------------------

  logic              cov_valid;
  logic [63:0]       cov_x;
  logic              cov_clear;
  logic              cov_taken;
  logic              cov_pop;
  logic              cov_idle;
  logic [15:0][24:0] cov;
  logic [14:0]       solve_load;
  logic [3:0]        solve_rshift;

  top_resid #(
    .COV_DEPTH (COV_DEPTH)
  ) u_resid (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pass_busy       (pass_busy),
    .pass_start      (ctl_pass_start),
    .resp_valid      (ctl_resp_valid),
    .resp_block      (resp_block),
    .slot            (ctl_slot),
    .regen_valid     (regen_valid),
    .regen_data      (regen_data),
    .regen_ready     (regen_ready),
    .smp_issue_next  (smp_issue_next),
    .smp_bank_next   (smp_bank_next),
    .write_next      (resid_write_next),
    .write_bank_next (resid_bank_next),
    .rd_valid        (res_rd_valid),
    .rd_addr         (res_rd_addr),
    .wr_valid        (res_wr_valid),
    .wr_addr         (res_wr_addr),
    .wr_data         (res_wr_data),
    .bank_data       (bank_data),
    .cov_valid       (cov_valid),
    .cov_x           (cov_x),
    .cov_pop         (cov_pop),
    .cov_idle        (cov_idle),
    .resid_done      (resid_done)
  );

  top_cov #(
    .DEPTH (COV_DEPTH)
  ) u_cov (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .pass_busy (pass_busy),
    .clear     (cov_clear),
    .enable    (cov_taken),
    .in_valid  (cov_valid),
    .in_x      (cov_x),
    .pop       (cov_pop),
    .idle      (cov_idle),
    .cov       (cov)
  );

  top_solve u_solve (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .pass_busy  (pass_busy),
    .start      (ctl_pass_start),
    .load       (solve_load),
    .rshift     (solve_rshift),
    .cov        (cov),
    .cov_clear  (cov_clear),
    .cov_taken  (cov_taken),
    .rinv_valid (rinv_valid),
    .rinv_index (rinv_index),
    .rinv_data  (rinv_data)
  );

  // ---------------------------------------------------------------------------
  // Symbols and registers
  // ---------------------------------------------------------------------------

  top_sym u_sym (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (core_sync_n),
    .eng_valid  (eng_sym_valid),
    .eng_data   (eng_sym_data),
    .eng_ready  (eng_sym_ready),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .sym_ready  (sym_ready)
  );

  top_cfg #(
    .FINGERS (FINGERS)
  ) u_cfg (
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (ctrl_rst_n),
    .cfg_port_rst_n     (ctrl_sync_n),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .solve_load         (solve_load),
    .solve_rshift       (solve_rshift),
    .block_count        (ctl_block),
    .period_max         (period_max),
    .period_last        (period_last),
    .period_drops       (period_drops),
    .set_strobe_off     (set_strobe_off),
    .set_strobe_missing (set_strobe_missing),
    .set_overrun        (set_overrun),
    .set_overflow       (set_overflow)
  );

endmodule
