// =============================================================================
// engine_tb.sv
// Engine testbench replaying the reference model's engine vectors
// =============================================================================

`timescale 1ns/1ps

module engine_tb;

  localparam int     FINGERS    = 8;
  localparam int     MAX_EVENTS = 1 << 18;
  localparam int     MAX_SYMS   = 1 << 16;
  localparam logic [1:0] ENGINE = 2'd0;

  // ---------------------------------------------------------------------------
  // Clock, reset and stimulus signals
  // ---------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic [11:0]  scan_out;
  logic         ctl_strobe;
  logic [11:0]  ctl_block;
  logic         ctl_pass_start;
  logic         ctl_pass_b;
  logic [11:0]  ctl_period;
  logic         ctl_desp_valid;
  logic         ctl_resp_valid;
  logic [2:0]   ctl_slot;
  logic         ctl_done;
  logic         rinv_valid;
  logic [3:0]   rinv_index;
  logic [15:0]  rinv_data;
  logic         bank_req_valid;
  logic [11:0]  bank_req_addr;
  logic         bank_rsp_valid;
  logic [63:0]  bank_rsp_data;
  logic         regen_valid;
  logic         regen_ready;
  logic [127:0] regen_data;
  logic         reg_valid;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         sym_valid;
  logic         sym_ready;
  logic [31:0]  sym_data;

  initial begin
    clk = 1'b0;
    forever #4.069 clk = ~clk;
  end

  eddy_engine #(
    .FINGERS(FINGERS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out),
    .eng_id        (ENGINE),
    .ctl_strobe    (ctl_strobe),
    .ctl_block     (ctl_block),
    .ctl_pass_start(ctl_pass_start),
    .ctl_pass_b    (ctl_pass_b),
    .ctl_period    (ctl_period),
    .ctl_desp_valid(ctl_desp_valid),
    .ctl_resp_valid(ctl_resp_valid),
    .ctl_slot      (ctl_slot),
    .ctl_done      (ctl_done),
    .rinv_valid    (rinv_valid),
    .rinv_index    (rinv_index),
    .rinv_data     (rinv_data),
    .bank_req_valid(bank_req_valid),
    .bank_req_addr (bank_req_addr),
    .bank_rsp_valid(bank_rsp_valid),
    .bank_rsp_data (bank_rsp_data),
    .regen_valid   (regen_valid),
    .regen_ready   (regen_ready),
    .regen_data    (regen_data),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_data      (sym_data)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  string        case_dir;
  int           stall_pct;
  int           seed;
  logic [127:0] events  [MAX_EVENTS];
  logic [63:0]  resid   [4096];
  logic [63:0]  drain   [768];
  logic [31:0]  expect_sym [MAX_SYMS];
  int           n_events;
  int           last_start;
  logic         hold_symbols;
  int           n_syms;
  int           pass_index;
  int           errors;
  int           max_errors;
  longint       cycle;

  function automatic int count_lines(string path);
    int    fd;
    int    n;
    string line;
    n  = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 1) begin
        n++;
      end
    end
    $fclose(fd);
    return n;
  endfunction

  task automatic fail(string message);
    if (errors < max_errors) begin
      $display("FAIL %s", message);
    end
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ctl_slot <= ctl_slot + 3'd1;
  end

  // ---------------------------------------------------------------------------
  // Bank reads, answered four cycles after the request
  // ---------------------------------------------------------------------------

  logic [3:0]       rsp_valid_pipe;
  logic [3:0][11:0] rsp_addr_pipe;

  always @(posedge clk) begin
    if (bank_req_valid === 1'b1 && bank_req_addr[3:1] !== 3'(ctl_slot + 2 * ENGINE)) begin
      fail($sformatf("pass %0d bank request 0x%03x outside slot %0d", pass_index,
                     bank_req_addr, 3'(ctl_slot + 2 * ENGINE)));
    end
    rsp_valid_pipe <= {rsp_valid_pipe[2:0], bank_req_valid === 1'b1};
    rsp_addr_pipe  <= {rsp_addr_pipe[2:0], bank_req_addr};
  end

  assign bank_rsp_valid = rsp_valid_pipe[3];
  assign bank_rsp_data  = rsp_valid_pipe[3] ? resid[rsp_addr_pipe[3]] : 64'hx;

  // ---------------------------------------------------------------------------
  // Drain beats
  // ---------------------------------------------------------------------------

  int beats;
  int beat_base;
  int beat;
  int drain_failed = -1;

  assign beat = beats - beat_base;

  always @(posedge clk) begin
    regen_ready <= ($urandom_range(99) >= stall_pct);
    if (regen_valid === 1'b1 && regen_ready) begin
      if (beat >= 384) begin
        fail($sformatf("pass %0d extra drain beat", pass_index));
      end else if (regen_data !== {drain[2*beat+1], drain[2*beat]} && drain_failed != pass_index) begin
        drain_failed <= pass_index;
        if (regen_data[63:0] !== drain[2*beat]) begin
          fail($sformatf("pass %0d drain position %0d got %016x expected %016x", pass_index,
                         2*beat, regen_data[63:0], drain[2*beat]));
        end else begin
          fail($sformatf("pass %0d drain position %0d got %016x expected %016x", pass_index,
                         2*beat+1, regen_data[127:64], drain[2*beat+1]));
        end
      end
      beats <= beats + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Symbols, one queue per user field
  // ---------------------------------------------------------------------------

  int sym_head [16];
  int sym_seen;

  function automatic int next_of_user(int user, int from);
    for (int n = from; n < n_syms; n++) begin
      if (expect_sym[n][24:21] == 4'(user)) begin
        return n;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    sym_ready <= ($urandom_range(99) >= stall_pct) && !hold_symbols;
    if (sym_valid === 1'b1 && sym_ready) begin
      int user;
      int n;
      user = int'(sym_data[24:21]);
      n    = next_of_user(user, sym_head[user]);
      if (n < 0) begin
        fail($sformatf("symbol %08x of user %0d not expected", sym_data, user));
      end else begin
        if (sym_data !== expect_sym[n]) begin
          fail($sformatf("symbol %0d of user %0d (block %0d index %0d) got %08x expected %08x",
                         n, user, expect_sym[n][31:25], expect_sym[n][20:16], sym_data,
                         expect_sym[n]));
        end
        sym_head[user] = n + 1;
      end
      sym_seen <= sym_seen + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Optional trace of stage results
  // ---------------------------------------------------------------------------

  logic trace;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (trace && dut.u_chest.est_req && dut.u_chest.est_gnt && dut.u_chest.estate == 4) begin
      $display("trace pass %0d h f%0d %016x", pass_index, dut.u_chest.ef, dut.u_chest.est_wdata);
    end
    if (trace && dut.u_seq.phase == 8) begin
      for (int u = 0; u < FINGERS / 4; u++) begin
        $display("trace pass %0d c u%0d %0d zc %0d a %08x", pass_index, u,
                 dut.u_chest.c_neg[u] ? -1 : 1, $signed(dut.u_chest.zc[u]), dut.u_combine.dec[u]);
      end
    end
    if (trace && dut.u_weight.mem_req && dut.u_weight.mem_gnt && dut.u_weight.mem_write) begin
      $display("trace pass %0d w addr %02x %016x", pass_index, dut.u_weight.mem_addr,
               dut.u_weight.mem_wdata);
    end
  end

  // ---------------------------------------------------------------------------
  // Event player
  // ---------------------------------------------------------------------------

  task automatic tick();
    @(posedge clk);
    #0.5;
  endtask

  initial begin
    logic [127:0] ev;
    int           timeout;
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/eng_smoke/engine0";
    end
    if (!$value$plusargs("stall=%d", stall_pct)) begin
      stall_pct = 25;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    // More than one error only to see what follows the first
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 1;
    end
    errors         = 0;
    cycle          = 0;
    pass_index     = 0;
    beats          = 0;
    beat_base      = 0;
    sym_seen       = 0;
    rst_n          = 1'b0;
    hold_symbols   = 1'b0;
    ctl_strobe     = 1'b0;
    ctl_block      = '0;
    ctl_pass_start = 1'b0;
    ctl_pass_b     = 1'b0;
    ctl_period     = '0;
    ctl_desp_valid = 1'b0;
    ctl_resp_valid = 1'b0;
    ctl_slot       = '0;
    rinv_valid     = 1'b0;
    rinv_index     = '0;
    rinv_data      = '0;
    reg_valid      = 1'b0;
    reg_write      = 1'b0;
    reg_addr       = '0;
    reg_wdata      = '0;
    rsp_valid_pipe = '0;
    rsp_addr_pipe  = '0;
    for (int u = 0; u < 16; u++) begin
      sym_head[u] = 0;
    end

    n_events = count_lines({case_dir, "/events.hex"});
    n_syms   = count_lines({case_dir, "/symbols.hex"});
    if (n_events <= 0 || n_syms < 0) begin
      $display("FAIL vectors not found in %s", case_dir);
      $finish;
    end
    if (n_events > MAX_EVENTS || n_syms > MAX_SYMS) begin
      $display("FAIL %0d events and %0d symbols, more than the testbench holds", n_events, n_syms);
      $finish;
    end
    $readmemh({case_dir, "/events.hex"}, events, 0, n_events - 1);
    if (n_syms > 0) begin
      $readmemh({case_dir, "/symbols.hex"}, expect_sym, 0, n_syms - 1);
    end

    // The symbols of the last pass are held back until the engine is idle, so
    // that the queue must drain with every pass gate closed
    last_start = -1;
    for (int e = 0; e < n_events; e++) begin
      if (events[e][127:124] == 4'd3) begin
        last_start = e;
      end
    end

    repeat (4) tick();
    rst_n = 1'b1;
    repeat (2) tick();

    for (int e = 0; e < n_events && errors < max_errors; e++) begin
      ev = events[e];
      case (ev[127:124])
        4'd1: begin
          reg_valid = 1'b1;
          reg_write = 1'b1;
          reg_addr  = ev[107:100];
          reg_wdata = ev[99:68];
          tick();
          reg_valid = 1'b0;
          timeout   = 0;
          while (reg_ack !== 1'b1 && timeout < 8) begin
            tick();
            timeout++;
          end
          if (timeout == 8) begin
            fail("register write without acknowledge");
          end
          tick();
        end
        4'd2: begin
          ctl_strobe = 1'b1;
          ctl_block  = ev[111:100];
          tick();
          ctl_strobe = 1'b0;
          tick();
        end
        4'd3: begin
          $readmemh($sformatf("%s/resid_%0d.hex", case_dir, pass_index), resid);
          $readmemh($sformatf("%s/drain_%0d.hex", case_dir, pass_index), drain);
          beat_base      = beats;
          ctl_pass_start = 1'b1;
          ctl_period     = ev[111:100];
          ctl_desp_valid = ev[99];
          ctl_resp_valid = ev[98];
          ctl_pass_b     = ev[97];
          hold_symbols   = (e == last_start);
          tick();
          ctl_pass_start = 1'b0;
          repeat (20) tick();
        end
        4'd4: begin
          rinv_valid = 1'b1;
          rinv_index = ev[103:100];
          rinv_data  = ev[99:84];
          tick();
          rinv_valid = 1'b0;
        end
        4'd5: begin
          timeout = 0;
          while (!(ctl_done === 1'b1 && beat == 384) && timeout < 20000) begin
            tick();
            timeout++;
          end
          if (timeout >= 20000) begin
            fail($sformatf("pass %0d did not end: done %b, %0d drain beats", pass_index,
                           ctl_done, beat));
          end else begin
            $display("pass %0d ended after %0d cycles", pass_index, timeout);
          end
          if (hold_symbols) begin
            repeat (64) tick();
            $display("%0d symbols held in the queue past the last pass", n_syms - sym_seen);
            hold_symbols = 1'b0;
          end
          pass_index++;
          tick();
        end
        default: begin
          fail($sformatf("unknown event %032x", ev));
        end
      endcase
    end

    timeout = 0;
    while (sym_seen < n_syms && timeout < 20000 && errors < max_errors) begin
      tick();
      timeout++;
    end
    if (errors == 0 && sym_seen != n_syms) begin
      fail($sformatf("%0d of %0d symbols received", sym_seen, n_syms));
    end
    if (errors == 0) begin
      $display("PASS %0d passes, %0d symbols, %0d cycles", pass_index, sym_seen, cycle);
    end else begin
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
