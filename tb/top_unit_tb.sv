// =============================================================================
// top_unit_tb.sv
// Unit harness of the solver, pulse filter and register crossing
// =============================================================================

`timescale 1ns / 1ps

module top_unit_tb;

  localparam string CASES = "tests/cases/top_unit/";

  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  always #4.069 clk = ~clk;
  always #10 cfg_clk = ~cfg_clk;

  int checks = 0;
  int errors = 0;

  task automatic expect_eq(input string what, input logic [127:0] got, input logic [127:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s: got %0h, expected %0h", what, got, want);
      end
    end
  endtask

  logic [31:0] params [2];

  initial begin
    $readmemh({CASES, "params.hex"}, params);
  end

  // ===========================================================================
  // Solver
  // ===========================================================================

  logic              solve_rst_n = 1'b0;
  logic              solve_start = 1'b0;
  logic              solve_busy  = 1'b0;
  logic [14:0]       solve_load  = 15'd0;
  logic [3:0]        solve_shift = 4'd0;
  logic [15:0][24:0] solve_cov   = '0;
  logic              solve_clear;
  logic              solve_taken;
  logic              rinv_valid;
  logic [3:0]        rinv_index;
  logic [15:0]       rinv_data;

  top_solve u_solve (
    .clk        (clk),
    .rst_n      (solve_rst_n),
    .scan_en    (1'b0),
    .pass_busy  (solve_busy),
    .start      (solve_start),
    .load       (solve_load),
    .rshift     (solve_shift),
    .cov        (solve_cov),
    .cov_clear  (solve_clear),
    .cov_taken  (solve_taken),
    .rinv_valid (rinv_valid),
    .rinv_index (rinv_index),
    .rinv_data  (rinv_data)
  );

  logic [31:0] solve_vec [34 * 32];

  task automatic run_solver(input bit corrupt);
    int cycles;
    int most;
    int got;
    most = 0;
    $readmemh({CASES, "solve.hex"}, solve_vec);
    if (corrupt) begin
      solve_vec[18] = solve_vec[18] ^ 32'h1;
    end
    repeat (4) @(posedge clk);
    solve_rst_n = 1'b1;
    for (int n = 0; n < int'(params[0]); n++) begin
      for (int t = 0; t < 16; t++) begin
        solve_cov[t] = solve_vec[34 * n + t][24:0];
      end
      solve_load  = solve_vec[34 * n + 16][14:0];
      solve_shift = solve_vec[34 * n + 17][3:0];
      // The pass state is high for the start cycle alone, so the solver's
      // own valid bits must keep its clock running to the last term
      @(negedge clk);
      solve_start = 1'b1;
      solve_busy  = 1'b1;
      @(negedge clk);
      solve_start = 1'b0;
      solve_busy  = 1'b0;
      cycles = 1;
      got    = 0;
      while (got < 16 && cycles < 1000) begin
        @(negedge clk);
        cycles++;
        if (rinv_valid) begin
          expect_eq($sformatf("solve %0d index", n), 128'(rinv_index), 128'(got));
          expect_eq($sformatf("solve %0d term %0d", n, got), 128'(rinv_data),
                    128'(solve_vec[34 * n + 18 + got][15:0]));
          got++;
        end
      end
      expect_eq($sformatf("solve %0d terms", n), 128'(got), 128'd16);
      // The broadcast ends with its sixteenth term
      repeat (32) begin
        @(negedge clk);
        expect_eq($sformatf("solve %0d term after the last", n), 128'(rinv_valid), 128'd0);
      end
      if (cycles > most) begin
        most = cycles;
      end
    end
    $display("solver: %0d cases, at most %0d cycles from start to the last term",
             params[0], most);
  endtask

  // ===========================================================================
  // Residual update and covariance
  // ===========================================================================

  logic              res_rst_n   = 1'b0;
  logic [2:0]        slot        = 3'd0;
  logic [63:0]       smp_data    = 64'd0;
  logic              smp_valid   = 1'b0;
  logic              in_valid;
  logic              in_block;
  logic              smp_issue;
  logic [2:0]        smp_bank;
  logic              smp_wr_valid;
  logic [11:0]       smp_wr_addr;
  logic [63:0]       smp_wr_data;
  logic              overflow;

  logic [3:0]        req_valid   = 4'd0;
  logic [3:0][11:0]  req_addr    = '0;
  logic [3:0]        rsp_valid;
  logic [3:0][63:0]  rsp_data;

  logic              pass_start  = 1'b0;
  logic              pass_busy   = 1'b0;
  logic              resp_valid  = 1'b0;
  logic [2:0]        resp_block  = 3'd0;
  logic [3:0]        regen_valid = 4'd0;
  logic [3:0][127:0] regen_data  = '0;
  logic              regen_ready;
  logic              write_next;
  logic [2:0]        write_bank;
  logic              rd_valid;
  logic [11:0]       rd_addr;
  logic              wr_valid;
  logic [11:0]       wr_addr;
  logic [63:0]       wr_data;
  logic              cov_valid;
  logic [63:0]       cov_x;
  logic              resid_done;
  logic              cov_clear   = 1'b0;
  logic              cov_enable  = 1'b0;
  logic              cov_pop;
  logic              cov_idle;
  logic [15:0][24:0] cov;

  logic [7:0]        bank_enable;
  logic [7:0]        bank_write;
  logic [7:0][8:0]   bank_addr;
  logic [7:0][63:0]  bank_wdata;
  logic [7:0][63:0]  bank_data;

  always @(posedge clk) begin
    slot <= slot + 3'd1;
  end

  top_smp u_smp (
    .clk              (clk),
    .rst_n            (res_rst_n),
    .scan_en          (1'b0),
    .smp_data         (smp_data),
    .smp_valid        (smp_valid),
    .smp_block        (1'b0),
    .in_valid         (in_valid),
    .in_block         (in_block),
    .in_accept        (in_valid),
    .slot             (slot),
    .resid_write_next (write_next),
    .resid_bank_next  (write_bank),
    .issue_next       (smp_issue),
    .issue_bank_next  (smp_bank),
    .write_valid      (smp_wr_valid),
    .write_addr       (smp_wr_addr),
    .write_data       (smp_wr_data),
    .set_overflow     (overflow)
  );

  top_xbar u_xbar (
    .clk         (clk),
    .rst_n       (res_rst_n),
    .slot        (slot),
    .req_valid   (req_valid),
    .req_addr    (req_addr),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .smp_valid   (smp_wr_valid),
    .smp_addr    (smp_wr_addr),
    .smp_data    (smp_wr_data),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_valid    (rd_valid),
    .rd_addr     (rd_addr),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_data   (bank_data)
  );

  top_bank u_bank (
    .clk         (clk),
    .rst_n       (res_rst_n),
    .scan_en     (1'b0),
    .pass_busy   (pass_busy),
    .bank_enable (bank_enable),
    .bank_write  (bank_write),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_data   (bank_data)
  );

  top_resid u_resid (
    .clk            (clk),
    .rst_n          (res_rst_n),
    .scan_en        (1'b0),
    .pass_busy      (pass_busy),
    .pass_start     (pass_start),
    .resp_valid     (resp_valid),
    .resp_block     (resp_block),
    .slot           (slot),
    .regen_valid    (regen_valid),
    .regen_data     (regen_data),
    .regen_ready    (regen_ready),
    .smp_issue_next (smp_issue),
    .smp_bank_next  (smp_bank),
    .write_next     (write_next),
    .write_bank_next(write_bank),
    .rd_valid       (rd_valid),
    .rd_addr        (rd_addr),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .bank_data      (bank_data),
    .cov_valid      (cov_valid),
    .cov_x          (cov_x),
    .cov_pop        (cov_pop),
    .cov_idle       (cov_idle),
    .resid_done     (resid_done)
  );

  top_cov u_cov (
    .clk       (clk),
    .rst_n     (res_rst_n),
    .scan_en   (1'b0),
    .pass_busy (pass_busy),
    .clear     (cov_clear),
    .enable    (cov_enable),
    .in_valid  (cov_valid),
    .in_x      (cov_x),
    .pop       (cov_pop),
    .idle      (cov_idle),
    .cov       (cov)
  );

  logic [63:0]  bank_init  [4096];
  logic [63:0]  bank_final [4096];
  logic [127:0] drain_vec  [6 * (1 + 4 * 384)];
  logic [24:0]  cov_vec    [6 * 16];

  localparam int PRELOAD      = 4096 + 2048;
  localparam int STREAM_LAST  = 2552;
  localparam int STEADY_FIRST = 288;

  int  stream_addr;
  bit  streaming;

  // One sample word into the FIFO, at least 8 cycles after the last
  task automatic send_sample(input logic [63:0] word, input int spacing);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_data  = word;
    @(negedge clk);
    smp_valid = 1'b0;
    repeat (spacing - 2) @(negedge clk);
    expect_eq("fifo overflow", 128'(overflow), 128'd0);
  endtask

  // Words of block 4 rewritten with their own value while a drain runs
  task automatic stream_samples();
    while (streaming && stream_addr <= STREAM_LAST) begin
      send_sample(bank_init[stream_addr], 8 + int'($urandom % 9));
      stream_addr++;
    end
  endtask

  task automatic run_drains();
    logic [3:0] taken;
    int beat [4];
    int beat_cycle [384];
    int cycles;
    $readmemh({CASES, "bank_init.hex"}, bank_init);
    $readmemh({CASES, "bank_final.hex"}, bank_final);
    $readmemh({CASES, "drain.hex"}, drain_vec);
    $readmemh({CASES, "cov.hex"}, cov_vec);
    repeat (4) @(posedge clk);
    res_rst_n = 1'b1;

    // Bank image through the sample FIFO, then on to block 4 once more
    for (int n = 0; n < PRELOAD; n++) begin
      send_sample(bank_init[n % 4096], 2 + n % 3);
    end
    stream_addr = 2048;
    repeat (40) @(posedge clk);

    for (int d = 0; d < int'(params[1]); d++) begin
      int         base;
      logic [7:0] flags;
      bit         full_rate;
      real        rate_all;
      real        rate_steady;
      base      = d * (1 + 4 * 384);
      flags     = drain_vec[base][11:4];
      full_rate = flags[1];
      @(negedge clk);
      resp_block = drain_vec[base][2:0];
      resp_valid = ~flags[0];
      pass_start = 1'b1;
      pass_busy  = 1'b1;
      cov_enable = 1'b0;
      @(negedge clk);
      pass_start = 1'b0;
      streaming  = flags[2];
      fork
        stream_samples();
        begin
          // The solver takes the old sum while the drain has already begun
          repeat (16) @(negedge clk);
          cov_clear  = 1'b1;
          @(negedge clk);
          cov_clear  = 1'b0;
          cov_enable = 1'b1;
        end
      join_none
      for (int e = 0; e < 4; e++) begin
        beat[e] = 0;
      end
      cycles = 0;
      // Drive at the falling edge, after which the ready has settled
      taken = 4'd0;
      while (!resid_done && cycles < 20000) begin
        @(negedge clk);
        cycles++;
        for (int e = 0; e < 4; e++) begin
          if (regen_valid[e] && !taken[e]) begin
            regen_valid[e] = 1'b1;
          end else if (beat[e] < 384 && (full_rate || $urandom % 4 != 0)) begin
            regen_valid[e] = 1'b1;
            regen_data[e]  = drain_vec[base + 1 + 4 * beat[e] + e];
          end else begin
            regen_valid[e] = 1'b0;
          end
        end
        #1;
        for (int e = 0; e < 4; e++) begin
          taken[e] = regen_valid[e] & regen_ready;
          if (taken[e]) begin
            if (e == 0) begin
              beat_cycle[beat[0]] = cycles;
            end
            beat[e] = beat[e] + 1;
          end
        end
        // The pass state falls with the last beat taken, and the flush,
        // update and covariance finish on their own valid bits
        if (beat[0] == 384 && beat[1] == 384 && beat[2] == 384 && beat[3] == 384) begin
          pass_busy = 1'b0;
        end
      end
      @(negedge clk);
      streaming   = 1'b0;
      regen_valid = 4'd0;
      wait fork;
      expect_eq($sformatf("drain %0d beats", d), 128'(beat[0]), 128'd384);
      expect_eq($sformatf("drain %0d done", d), 128'(resid_done), 128'd1);
      expect_eq($sformatf("drain %0d covariance idle", d), 128'(cov_idle), 128'd1);
      for (int t = 0; t < 16; t++) begin
        expect_eq($sformatf("drain %0d covariance %0d", d, t), 128'(cov[t]), 128'(cov_vec[16 * d + t]));
      end
      rate_all    = real'(beat_cycle[383] - beat_cycle[0]) / 383.0;
      rate_steady = real'(beat_cycle[383] - beat_cycle[STEADY_FIRST]) / real'(383 - STEADY_FIRST);
      $display("drain %0d: block %0d, flags %0d, done in %0d cycles, %.2f cycles per beat, %.2f past the covariance",
               d, drain_vec[base][2:0], flags, cycles, rate_all, rate_steady);
      // A beat every two cycles once the covariance is behind the drain
      if (full_rate) begin
        checks++;
        if (rate_steady > (flags[2] ? 2.2 : 2.0)) begin
          errors++;
          $display("MISMATCH drain %0d: %.2f cycles per beat past the covariance", d, rate_steady);
        end
      end
    end

    // Read every word back through engine 0 and check the 4-cycle latency
    begin
      int word [8];
      int sent;
      int seen;
      int late;
      logic [11:0] sent_addr [8];
      logic        sent_valid [8];
      for (int b = 0; b < 8; b++) begin
        word[b] = 0;
      end
      for (int k = 0; k < 8; k++) begin
        sent_valid[k] = 1'b0;
      end
      sent = 0;
      seen = 0;
      late = 0;
      while (seen < 4096 && late < 100000) begin
        logic [2:0] bank;
        @(negedge clk);
        late++;
        if (rsp_valid[0]) begin
          expect_eq("response at 4 cycles", 128'(sent_valid[(late - 4) % 8]), 128'd1);
          expect_eq($sformatf("bank word %0h", sent_addr[(late - 4) % 8]),
                    128'(rsp_data[0]), 128'(bank_final[sent_addr[(late - 4) % 8]]));
          seen++;
        end
        bank = slot;
        sent_valid[late % 8] = 1'b0;
        if (word[bank] < 512) begin
          req_valid[0]         = 1'b1;
          req_addr[0]          = {8'(word[bank] >> 1), bank, 1'(word[bank])};
          sent_addr[late % 8]  = {8'(word[bank] >> 1), bank, 1'(word[bank])};
          sent_valid[late % 8] = 1'b1;
          word[bank]           = word[bank] + 1;
        end else begin
          req_valid[0] = 1'b0;
        end
      end
      req_valid[0] = 1'b0;
      expect_eq("words read back", 128'(seen), 128'd4096);
    end
  endtask

  // ===========================================================================
  // Register crossing
  // ===========================================================================

  logic             core_rst_n = 1'b0;
  logic             ctrl_rst_n = 1'b0;
  logic             cfg_req    = 1'b0;
  logic             cfg_we     = 1'b0;
  logic [11:0]      cfg_addr   = 12'd0;
  logic [31:0]      cfg_wdata  = 32'd0;
  logic             cfg_ack;
  logic [31:0]      cfg_rdata;
  logic [3:0]       reg_valid;
  logic             reg_write;
  logic [7:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic [3:0]       reg_ack    = 4'd0;
  logic [3:0][31:0] reg_rdata  = '0;
  logic [14:0]      cfg_load;
  logic [3:0]       cfg_shift;
  logic             set_overrun = 1'b0;

  top_cfg #(
    .FINGERS (8)
  ) u_cfg (
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (ctrl_rst_n),
    .cfg_port_rst_n     (ctrl_rst_n),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (1'b0),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .solve_load         (cfg_load),
    .solve_rshift       (cfg_shift),
    .block_count        (12'h5A5),
    .period_max         (14'd6988),
    .period_last        (14'd6900),
    .set_strobe_off     (1'b0),
    .set_strobe_missing (1'b0),
    .set_overrun        (set_overrun),
    .set_overflow       (1'b0)
  );

  // Engine register files behind the core bus
  logic [31:0] engine_regs [4][256];

  always @(posedge clk) begin
    reg_ack <= 4'd0;
    for (int e = 0; e < 4; e++) begin
      if (reg_valid[e]) begin
        reg_ack[e] <= 1'b1;
        if (reg_write) begin
          engine_regs[e][reg_addr] <= reg_wdata;
        end
        reg_rdata[e] <= engine_regs[e][reg_addr];
      end
    end
  end

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    int wait_cycles;
    @(negedge cfg_clk);
    cfg_we    = write;
    cfg_addr  = addr;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    wait_cycles = 0;
    while (!cfg_ack && wait_cycles < 200) begin
      @(negedge cfg_clk);
      wait_cycles++;
    end
    expect_eq($sformatf("acknowledge of %03h", addr), 128'(cfg_ack), 128'd1);
    rdata   = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack && wait_cycles < 400) begin
      @(negedge cfg_clk);
      wait_cycles++;
    end
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, rdata);
    expect_eq($sformatf("read of %03h", addr), 128'(rdata), 128'(want));
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    access(1'b1, addr, data, rdata);
  endtask

  task automatic run_crossing();
    int stray;
    for (int e = 0; e < 4; e++) begin
      for (int a = 0; a < 256; a++) begin
        engine_regs[e][a] = 32'h0;
      end
    end
    repeat (3) @(posedge clk);
    core_rst_n = 1'b1;
    @(posedge cfg_clk);
    ctrl_rst_n = 1'b1;

    // Map
    check_read(12'h000, 32'hED1C_0801);
    check_read(12'h001, 32'h0006_0400);
    write_reg(12'h001, 32'hFFF3_9234);
    check_read(12'h001, 32'h0003_1234);
    check_read(12'h002, 32'h0000_05A5);
    check_read(12'h004, 32'd6988);
    check_read(12'h005, 32'd6900);
    check_read(12'h006, 32'd0);
    check_read(12'h800, 32'd0);
    write_reg(12'h641, 32'h00AB_CDEF);
    check_read(12'h641, 32'h00AB_CDEF);
    check_read(12'h541, 32'd0);

    // STATUS is write-one-to-clear
    @(negedge clk);
    set_overrun = 1'b1;
    @(negedge clk);
    set_overrun = 1'b0;
    check_read(12'h003, 32'h4);
    write_reg(12'h003, 32'h4);
    check_read(12'h003, 32'h0);

    // Core reset with a request pending: no acknowledge until it ends
    @(negedge cfg_clk);
    cfg_we   = 1'b0;
    cfg_addr = 12'h641;
    cfg_req  = 1'b1;
    @(negedge clk);
    core_rst_n = 1'b0;
    stray = 0;
    repeat (40) begin
      @(negedge cfg_clk);
      stray += int'(cfg_ack);
    end
    expect_eq("acknowledge in core reset", 128'(stray), 128'd0);
    @(negedge clk);
    core_rst_n = 1'b1;
    repeat (30) @(negedge cfg_clk);
    expect_eq("pending request served", 128'(cfg_ack), 128'd1);
    expect_eq("pending request data", 128'(cfg_rdata), 128'h00AB_CDEF);
    cfg_req = 1'b0;
    repeat (10) @(negedge cfg_clk);
    check_read(12'h001, 32'h0006_0400);

    // Controller reset in the middle of a write, in every cycle of it
    for (int cut = 1; cut < 14; cut++) begin
      @(negedge cfg_clk);
      cfg_we    = 1'b1;
      cfg_addr  = 12'h742;
      cfg_wdata = 32'(cut);
      cfg_req   = 1'b1;
      repeat (cut) @(negedge cfg_clk);
      ctrl_rst_n = 1'b0;
      cfg_req    = 1'b0;
      stray = 0;
      repeat (4) begin
        @(negedge cfg_clk);
        stray += int'(cfg_ack);
      end
      expect_eq("acknowledge in controller reset", 128'(stray), 128'd0);
      ctrl_rst_n = 1'b1;
      check_read(12'h000, 32'hED1C_0801);
      check_read(12'h001, 32'h0006_0400);
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    bit corrupt;
    corrupt = $test$plusargs("corrupt");
    run_solver(corrupt);
    run_drains();
    run_crossing();
    $display("top_unit_tb: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "top_unit_tb failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "top_unit_tb timed out");
  end

endmodule
