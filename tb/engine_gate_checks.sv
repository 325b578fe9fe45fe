// =============================================================================
// engine_gate_checks.sv
// Engine clock gate checks, bound into the units
// =============================================================================

// -----------------------------------------------------------------------------
// One gate
// -----------------------------------------------------------------------------

// Sampled at the edge: a closed gate must not hold a valid stage, and must not
// be closed in a cycle in which its registers take a new value. A gate given
// the terms that may keep it open must also be closed when none of them holds.
module gate_rule #(
  parameter string NAME = "gate"
) (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic held,
  input logic loads,
  input logic needed = 1'b1
);

  always @(posedge clk) begin
    if (rst_n && !enable && held) begin
      $error("gate check: %s is closed with a valid stage in its group", NAME);
    end
    if (rst_n && !enable && loads) begin
      $error("gate check: %s is closed in a cycle in which its group loads", NAME);
    end
    if (rst_n && enable && !needed) begin
      $error("gate check: %s is open in a cycle with nothing to do", NAME);
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Busy flag
// -----------------------------------------------------------------------------

// Busy must rise in the cycle after a pass start and only then, fall in the
// cycle after the pass is done with every unit empty, and not fall before.
module busy_rule (
  input logic clk,
  input logic rst_n,
  input logic ctl_pass_start,
  input logic ctl_done,
  input logic busy,
  input logic units_empty
);

  logic drained_before;
  logic busy_before;
  logic start_before;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained_before <= 1'b0;
      busy_before    <= 1'b0;
      start_before   <= 1'b0;
    end else begin
      drained_before <= ctl_done && units_empty && !ctl_pass_start;
      busy_before    <= busy;
      start_before   <= ctl_pass_start;
    end
  end

  always @(posedge clk) begin
    if (rst_n && start_before && !busy) begin
      $error("gate check: busy did not rise after the pass start");
    end
    if (rst_n && !busy_before && busy && !start_before) begin
      $error("gate check: busy rose without a pass start");
    end
    if (rst_n && drained_before && busy) begin
      $error("gate check: busy stays set after the pass has drained");
    end
    if (rst_n && busy_before && !busy && !drained_before) begin
      $error("gate check: busy fell before every unit was empty");
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Ring written flags against a free-running copy
// -----------------------------------------------------------------------------

module ring_flag_rule (
  input logic         clk,
  input logic         rst_n,
  input logic         op_valid,
  input logic [8:0]   op_pos,
  input logic         dr_valid,
  input logic [8:0]   dr_pos,
  input logic [511:0] written
);

  logic [511:0] expected;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
    end else begin
      for (int p = 0; p < 512; p++) begin
        if (op_valid && op_pos == 9'(p)) begin
          expected[p] <= 1'b1;
        end else if (dr_valid && dr_pos[8:1] == 8'(p / 2)) begin
          expected[p] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && written != expected) begin
      $error("gate check: ring written flags differ from the free-running copy");
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Configuration
// -----------------------------------------------------------------------------

bind eng_cfg gate_rule #(.NAME("u_cfg status")) u_check_status (
  .clk(clk), .rst_n(rst_n), .enable(status_enable), .held(1'b0),
  .loads((mark_now != '0) || (ctl_strobe && commit_pending) || (wr && reg_addr == 8'h80)
         || symbol_drop || (wr && reg_addr == 8'h81 && reg_wdata[1])),
  .needed(wr || ctl_strobe || symbol_drop));

bind eng_cfg gate_rule #(.NAME("u_cfg set")) u_check_set (
  .clk(clk), .rst_n(rst_n), .enable(set_enable), .held(1'b0), .loads(ctl_strobe),
  .needed(ctl_strobe));

bind eng_cfg gate_rule #(.NAME("u_cfg copy")) u_check_copy (
  .clk(clk), .rst_n(rst_n), .enable(copy_enable), .held(copy_busy),
  .loads(copy_start || copy_gnt || (ctl_pass_start && !ctl_pass_b)),
  .needed(pass_busy || copy_start || commit_pending || copy_busy));

bind eng_cfg gate_rule #(.NAME("u_cfg monitor")) u_check_monitor (
  .clk(clk), .rst_n(rst_n), .enable(monitor_enable), .held(pend_wr != pend_rd),
  .loads(bank_req_valid || bank_rsp_valid),
  .needed(bank_req_valid || bank_rsp_valid || pend_wr != pend_rd));

bind eng_cfg gate_rule #(.NAME("u_cfg request")) u_check_request (
  .clk(clk), .rst_n(rst_n), .enable(request_enable), .held(1'b0), .loads(bank_req_valid),
  .needed(bank_req_valid));

bind eng_cfg gate_rule #(.NAME("u_cfg response")) u_check_response (
  .clk(clk), .rst_n(rst_n), .enable(response_enable), .held(1'b0), .loads(bank_rsp_valid),
  .needed(bank_rsp_valid));

bind eng_cfg gate_rule #(.NAME("u_cfg bus")) u_check_bus (
  .clk(clk), .rst_n(rst_n), .enable(bus_enable), .held(reg_ack || reg_rdata != '0),
  .loads(reg_valid),
  .needed(reg_valid || reg_ack));

// -----------------------------------------------------------------------------
// Sequencer
// -----------------------------------------------------------------------------

bind eng_seq gate_rule #(.NAME("u_seq pass")) u_check_pass (
  .clk(clk), .rst_n(rst_n), .enable(pass_enable), .held(1'b0), .loads(ctl_pass_start),
  .needed(ctl_pass_start));

bind eng_seq gate_rule #(.NAME("u_seq control")) u_check_control (
  .clk(clk), .rst_n(rst_n), .enable(control_enable),
  .held(wgt_start || est_start || desp_store || symbol_drop || reserve != '0
        || (phase != P_IDLE && phase != P_DONE)),
  .loads(ctl_pass_start || set_head || finish),
  .needed(pass_busy || wgt_start || est_start || desp_store || symbol_drop || reserve != '0));

bind eng_seq gate_rule #(.NAME("u_seq request")) u_check_request (
  .clk(clk), .rst_n(rst_n), .enable(request_enable), .held(bank_req_valid || tag_seg || st_valid),
  .loads(phase == P_DESPREAD),
  .needed(pass_busy || bank_req_valid || tag_seg || st_valid));

bind eng_seq gate_rule #(.NAME("u_seq context")) u_check_context (
  .clk(clk), .rst_n(rst_n), .enable(context_enable), .held(1'b0),
  .loads(phase == P_DESPREAD && seg_ph == 3'd0));

bind eng_seq gate_rule #(.NAME("u_seq stage1")) u_check_stage1 (
  .clk(clk), .rst_n(rst_n), .enable(stage1_enable), .held(1'b0),
  .loads(ctl_pass_start || (pass_b && (take_head || take_dec))
         || (phase == P_FINISH && !load_busy && desp_valid && !pass_b)));

bind eng_seq gate_rule #(.NAME("u_seq stage2")) u_check_stage2 (
  .clk(clk), .rst_n(rst_n), .enable(stage2_enable), .held(1'b0),
  .loads(!ctl_pass_start && phase == P_FINISH && !load_busy && desp_valid && pass_b));

bind eng_seq gate_rule #(.NAME("u_seq rec")) u_check_rec (
  .clk(clk), .rst_n(rst_n), .enable(rec_enable), .held(1'b0), .loads(ctl_pass_start),
  .needed(ctl_pass_start));

bind eng_seq gate_rule #(.NAME("u_seq head")) u_check_head (
  .clk(clk), .rst_n(rst_n), .enable(head_enable), .held(1'b0),
  .loads(load_valid && load_word == 3'd4), .needed(load_valid && load_word == 3'd4));

bind eng_seq gate_rule #(.NAME("u_seq low")) u_check_low (
  .clk(clk), .rst_n(rst_n), .enable(low_enable), .held(1'b0),
  .loads(load_valid && load_word == 3'd6), .needed(load_valid && load_word == 3'd6));

bind eng_seq gate_rule #(.NAME("u_seq high")) u_check_high (
  .clk(clk), .rst_n(rst_n), .enable(high_enable), .held(1'b0),
  .loads(load_valid && load_word == 3'd7), .needed(load_valid && load_word == 3'd7));

// -----------------------------------------------------------------------------
// Code generators
// -----------------------------------------------------------------------------

bind eng_code gate_rule #(.NAME("u_code desp")) u_check_desp (
  .clk(clk), .rst_n(rst_n), .enable(desp_enable), .held(1'b0),
  .loads(desp_step || catch_step != '0 || desp_take != '0 || init_take != '0),
  .needed(desp_step || catch_step != '0 || (load_valid && (load_word == 3'd2 || load_word == 3'd3))
          || (load_valid && load_word == 3'd5 && !stage2 && init_load != '0)));

bind eng_code gate_rule #(.NAME("u_code resp")) u_check_resp (
  .clk(clk), .rst_n(rst_n), .enable(resp_enable), .held(1'b0),
  .loads(resp_step || resp_take != '0),
  .needed(resp_step || (load_valid && load_word <= 3'(USERS - 1))));

// -----------------------------------------------------------------------------
// State SRAM and symbol queue
// -----------------------------------------------------------------------------

bind eng_state gate_rule #(.NAME("u_state return")) u_check_return (
  .clk(clk), .rst_n(rst_n), .enable(return_enable),
  .held(desp_v != '0 || wgt_v != '0 || resp_v != '0 || pop_v != '0 || load_v != '0),
  .loads(desp_req || wgt_gnt || resp_gnt || pop_gnt || load_gnt),
  .needed(pass_busy || desp_v != '0 || wgt_v != '0 || resp_v != '0 || pop_v != '0 || load_v != '0
          || stored != '0 || pop_busy || sym_valid));

bind eng_state gate_rule #(.NAME("u_state rdata")) u_check_rdata (
  .clk(clk), .rst_n(rst_n), .enable(rdata_enable), .held(1'b0),
  .loads(desp_v[0] || wgt_v[0] || resp_v[0] || pop_v[0] || load_v[0]));

bind eng_state gate_rule #(.NAME("u_state preload")) u_check_preload (
  .clk(clk), .rst_n(rst_n), .enable(preload_enable),
  .held(load_active || load_v != '0 || store_pending != '0),
  .loads(pass_start || desp_store || load_gnt || load_v[1]),
  .needed(pass_busy || load_active || load_v != '0 || store_pending != '0 || desp_store));

bind eng_state gate_rule #(.NAME("u_state queue")) u_check_queue (
  .clk(clk), .rst_n(rst_n), .enable(queue_enable), .held(sym_valid || pop_busy || stored != '0),
  .loads(push_gnt || pop_gnt || sym_take || reserve != '0),
  .needed(pass_busy || sym_valid || pop_busy || stored != '0 || reserve != '0));

bind eng_state gate_rule #(.NAME("u_state symbol")) u_check_symbol (
  .clk(clk), .rst_n(rst_n), .enable(symbol_enable), .held(1'b0), .loads(pop_rvalid),
  .needed(pop_rvalid));

// -----------------------------------------------------------------------------
// Despread
// -----------------------------------------------------------------------------

bind eng_despread gate_rule #(.NAME("u_despread pipe")) u_check_pipe (
  .clk(clk), .rst_n(rst_n), .enable(pipe_enable), .held(tag_valid != '0 || p_seg || seg_done),
  .loads(tag_seg),
  .needed(pass_busy || tag_seg || tag_valid != '0 || p_seg || seg_done));

// A taking part segment in the stage before the data register needs its response
bind eng_despread gate_rule #(.NAME("u_despread sample")) u_check_sample (
  .clk(clk), .rst_n(rst_n), .enable(sample_enable), .held(1'b0),
  .loads(tag_pipe[LAT-2][6] && tag_pipe[LAT-2][5]));

bind eng_despread gate_rule #(.NAME("u_despread product")) u_check_product (
  .clk(clk), .rst_n(rst_n), .enable(product_enable), .held(1'b0), .loads(d_seg && d_part));

bind eng_despread gate_rule #(.NAME("u_despread first")) u_check_first (
  .clk(clk), .rst_n(rst_n), .enable(first_enable), .held(1'b0), .loads(p_seg && p_first));

bind eng_despread gate_rule #(.NAME("u_despread last")) u_check_last (
  .clk(clk), .rst_n(rst_n), .enable(last_enable), .held(1'b0), .loads(p_seg && p_last));

// -----------------------------------------------------------------------------
// Combine
// -----------------------------------------------------------------------------

bind eng_combine gate_rule #(.NAME("u_combine control")) u_check_control (
  .clk(clk), .rst_n(rst_n), .enable(control_enable),
  .held(seq_active || m0_valid || m1_valid || m2_en || m2_dpcch || m2_end || snap_go),
  .loads(seg_done),
  .needed(pass_busy || seg_done || seq_active || m0_valid || m1_valid || m2_en || m2_dpcch || m2_end
          || snap_go));

bind eng_combine gate_rule #(.NAME("u_combine m0")) u_check_m0 (
  .clk(clk), .rst_n(rst_n), .enable(m0_enable), .held(1'b0),
  .loads(lane_valid && (lane_en || lane_end || (seg_ctx[6] && lane_dpcch))));

bind eng_combine gate_rule #(.NAME("u_combine m1")) u_check_m1 (
  .clk(clk), .rst_n(rst_n), .enable(m1_enable), .held(1'b0), .loads(m0_en || m0_dpcch || m0_end));

bind eng_combine gate_rule #(.NAME("u_combine m2")) u_check_m2 (
  .clk(clk), .rst_n(rst_n), .enable(m2_enable), .held(1'b0), .loads(m1_en || m1_dpcch || m1_end));

bind eng_combine gate_rule #(.NAME("u_combine sum")) u_check_sum (
  .clk(clk), .rst_n(rst_n), .enable(sum_enable), .held(1'b0), .loads(m2_en || m2_end));

bind eng_combine gate_rule #(.NAME("u_combine snap")) u_check_snap (
  .clk(clk), .rst_n(rst_n), .enable(snap_enable), .held(1'b0), .loads(m2_end));

bind eng_combine gate_rule #(.NAME("u_combine decide")) u_check_decide (
  .clk(clk), .rst_n(rst_n), .enable(decide_enable), .held(dstate != D_IDLE || push_req),
  .loads(snap_go),
  .needed(pass_busy || snap_go || dstate != D_IDLE));

// -----------------------------------------------------------------------------
// Channel estimates
// -----------------------------------------------------------------------------

bind eng_chest gate_rule #(.NAME("u_chest sum")) u_check_sum (
  .clk(clk), .rst_n(rst_n), .enable(sum_enable), .held(1'b0), .loads(pass_start || dpcch_valid));

bind eng_chest gate_rule #(.NAME("u_chest estimate")) u_check_estimate (
  .clk(clk), .rst_n(rst_n), .enable(estimate_enable), .held(estate != E_IDLE || est_done),
  .loads(est_start),
  .needed(pass_busy || est_start || estate != E_IDLE || est_done));

bind eng_chest gate_rule #(.NAME("u_chest word")) u_check_word (
  .clk(clk), .rst_n(rst_n), .enable(word_enable), .held(1'b0), .loads(estate == E_CALC));

// -----------------------------------------------------------------------------
// Weights
// -----------------------------------------------------------------------------

bind eng_weight gate_rule #(.NAME("u_weight control")) u_check_control (
  .clk(clk), .rst_n(rst_n), .enable(control_enable),
  .held(wstate != W_IDLE || o_valid || p_valid || done),
  .loads(start || pass_start || (rinv_valid && rinv_index == 4'd15)),
  .needed(pass_busy || rinv_valid || wstate != W_IDLE || o_valid || p_valid || done));

bind eng_weight gate_rule #(.NAME("u_weight operand")) u_check_operand (
  .clk(clk), .rst_n(rst_n), .enable(operand_enable), .held(1'b0), .loads(wstate == W_MAC));

bind eng_weight gate_rule #(.NAME("u_weight product")) u_check_product (
  .clk(clk), .rst_n(rst_n), .enable(product_enable), .held(1'b0), .loads(o_valid));

bind eng_weight gate_rule #(.NAME("u_weight sum")) u_check_sum (
  .clk(clk), .rst_n(rst_n), .enable(sum_enable), .held(1'b0), .loads(p_valid));

bind eng_weight gate_rule #(.NAME("u_weight amplitude")) u_check_amplitude (
  .clk(clk), .rst_n(rst_n), .enable(amplitude_enable), .held(1'b0),
  .loads(wstate == W_WAIT && mem_rvalid));

// -----------------------------------------------------------------------------
// Respread
// -----------------------------------------------------------------------------

bind eng_respread gate_rule #(.NAME("u_respread control")) u_check_control (
  .clk(clk), .rst_n(rst_n), .enable(control_enable),
  .held(setup || scanning || fetch_busy || next_valid || cur_active || op_valid),
  .loads(pass_start),
  .needed(pass_busy || setup || scanning || fetch_busy || next_valid || cur_active || op_valid || (running && walk_s != 6'd32)));

bind eng_respread gate_rule #(.NAME("u_respread operation")) u_check_operation (
  .clk(clk), .rst_n(rst_n), .enable(operation_enable), .held(1'b0),
  .loads(chip_issue && !pass_start && !setup));

// -----------------------------------------------------------------------------
// Ring
// -----------------------------------------------------------------------------

bind eng_ring gate_rule #(.NAME("u_ring control")) u_check_control (
  .clk(clk), .rst_n(rst_n), .enable(control_enable),
  .held(dr_valid || drain_active || s1_op || s1_drain || s2_op || s2_drain || s3_op || s3_drain
        || s4_op || s4_drain || s5_op || s5_drain || beat_full != '0 || regen_valid),
  .loads(pass_start || op_valid || beat_issue),
  .needed(pass_busy || op_valid || dr_valid || drain_active || s1_op || s1_drain || s2_op || s2_drain || s3_op || s3_drain || s4_op || s4_drain || s5_op || s5_drain || beat_full != '0 || regen_valid || credits != '0));

bind eng_ring gate_rule #(.NAME("u_ring stage 1")) u_check_stage1 (
  .clk(clk), .rst_n(rst_n), .enable(stage_enable[1]), .held(1'b0), .loads(op_valid || dr_valid));

bind eng_ring gate_rule #(.NAME("u_ring stage 2")) u_check_stage2 (
  .clk(clk), .rst_n(rst_n), .enable(stage_enable[2]), .held(1'b0), .loads(s1_op || s1_drain));

bind eng_ring gate_rule #(.NAME("u_ring stage 3")) u_check_stage3 (
  .clk(clk), .rst_n(rst_n), .enable(stage_enable[3]), .held(1'b0), .loads(s2_op || s2_drain));

bind eng_ring gate_rule #(.NAME("u_ring stage 4")) u_check_stage4 (
  .clk(clk), .rst_n(rst_n), .enable(stage_enable[4]), .held(1'b0), .loads(s3_op || s3_drain));

bind eng_ring gate_rule #(.NAME("u_ring stage 5")) u_check_stage5 (
  .clk(clk), .rst_n(rst_n), .enable(stage_enable[5]), .held(1'b0), .loads(s4_op || s4_drain));

bind eng_ring ring_flag_rule u_check_flags (
  .clk(clk), .rst_n(rst_n), .op_valid(op_valid), .op_pos(op_pos), .dr_valid(dr_valid),
  .dr_pos(dr_pos), .written(written));

// -----------------------------------------------------------------------------
// Busy flag against every unit's own state
// -----------------------------------------------------------------------------

bind eddy_engine busy_rule u_check_busy (
  .clk(clk), .rst_n(rst_n), .ctl_pass_start(ctl_pass_start), .ctl_done(ctl_done),
  .busy(u_seq.busy),
  .units_empty(u_despread.tag_valid == '0 && !u_despread.p_seg && !u_despread.seg_done
               && !u_combine.seg_done && !u_combine.seq_active && !u_combine.m0_valid
               && !u_combine.m1_valid && !u_combine.m2_en && !u_combine.m2_end
               && !u_combine.m2_dpcch && !u_combine.snap_go && u_combine.dstate == 3'd0
               && u_chest.estate == 3'd0
               && !u_chest.est_done
               && u_weight.wstate == 3'd0 && !u_weight.o_valid && !u_weight.p_valid && !u_weight.done
               && u_state.desp_v == '0 && u_state.wgt_v == '0 && u_state.resp_v == '0
               && !u_state.load_active && u_state.load_v == '0 && u_state.store_pending == '0
               && !u_respread.setup && !u_respread.scanning && !u_respread.fetch_busy
               && !u_respread.next_valid && !u_respread.cur_active && !u_respread.op_valid
               && !(u_respread.running && u_respread.walk_s != 6'd32)
               && !u_ring.dr_valid && !u_ring.drain_active && !u_ring.s1_op && !u_ring.s1_drain
               && !u_ring.s2_op && !u_ring.s2_drain && !u_ring.s3_op && !u_ring.s3_drain
               && !u_ring.s4_op && !u_ring.s4_drain && !u_ring.s5_op && !u_ring.s5_drain
               && u_ring.beat_full == '0 && !u_ring.regen_valid && u_ring.credits == '0));
