// =============================================================================
// crossing_tb.sv
// Register writes against a commit's copy, fastest crossing
// =============================================================================

`timescale 1ns/1ps

`ifdef NETLIST
`define ENGINE0 dut.routed.u_engine0
`else
`define ENGINE0 dut.u_engine0
`endif

module crossing_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int          MAX_SAMPLES    = 1 << 17;
  localparam int          MAX_REGS       = 1 << 12;
  localparam int          MAX_SYMBOLS    = 1 << 16;
  localparam int          USERS          = 16;
  localparam int          BLOCK_LINES    = 512;
  localparam int          SAMPLE_SPACING = 16;
  localparam int          LEAD_CYCLES    = 64;
  localparam int          RESET_CYCLES   = 8;

  localparam real         CFG_PERIOD_NS  = 20.0;
  localparam real         CFG_PHASE_NS   = 3.217;

  localparam logic [31:0] ID_VALUE       = 32'hED1C_0801;
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_COMMIT    = 12'h480;
  localparam logic [11:0] ADDR_STATUS0   = 12'h481;
  localparam logic [7:0]  LOCAL_COMMIT   = 8'h80;

  localparam int          OP_WRITE       = 1;
  localparam int          OP_READ        = 2;

  // Phase scan and sweep, in ns of clk against the cfg_clk edge that raises
  // the first request
  localparam real         SCAN_STEP_NS   = 0.1;
  localparam real         PHASE_BAND_NS  = 0.025;
  localparam int          PHASE_EDGES    = 20000;
  localparam int          COPY_CYCLES    = 8;

  // The strobe that takes the commit reaches the engine this many cycles
  // after the COMMIT, inside the copy, so that the write after it is legal
  // (specification, section 4.9) and still lands as early as the crossing
  // allows.
  localparam int          STROBE_AFTER   = 4;
  localparam int          SWEEP          = 7;

  localparam logic [31:0] NO_PARAM       = 32'hFFFF_FFFF;
  localparam logic [67:0] NO_SAMPLE      = {4'hF, 64'h0};
  localparam logic [71:0] NO_OPERATION   = {24'h0, 4'hF, 44'h0};
  localparam logic [31:0] NO_SYMBOL      = 32'hFFFF_FFFF;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic [63:0] smp_data;
  logic        smp_valid;
  logic        smp_block;
  logic [31:0] sym_data;
  logic        sym_valid;
  logic        sym_ready;
  logic        cfg_req;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [56:0] scan_in;
  logic [56:0] scan_out;

  // Inputs change 0.1 ns after the edge that drives them, as a register
  // would. A nonblocking assignment at the edge itself races against the
  // design's flops in Verilator, which could take cfg_req one cfg_clk edge
  // early. The routed netlist's shell adds the same delay.
`ifdef NETLIST
  localparam real INPUT_DELAY_NS = 0.0;
`else
  localparam real INPUT_DELAY_NS = 0.1;
`endif

  logic        rst_n_pin;
  logic        cfg_rst_n_pin;
  logic [63:0] smp_data_pin;
  logic        smp_valid_pin;
  logic        smp_block_pin;
  logic        sym_ready_pin;
  logic        cfg_req_pin;
  logic        cfg_we_pin;
  logic [11:0] cfg_addr_pin;
  logic [31:0] cfg_wdata_pin;
  logic        test_mode_pin;

  assign #(INPUT_DELAY_NS) rst_n_pin     = rst_n;
  assign #(INPUT_DELAY_NS) cfg_rst_n_pin = cfg_rst_n;
  assign #(INPUT_DELAY_NS) smp_data_pin  = smp_data;
  assign #(INPUT_DELAY_NS) smp_valid_pin = smp_valid;
  assign #(INPUT_DELAY_NS) smp_block_pin = smp_block;
  assign #(INPUT_DELAY_NS) sym_ready_pin = sym_ready;
  assign #(INPUT_DELAY_NS) cfg_req_pin   = cfg_req;
  assign #(INPUT_DELAY_NS) cfg_we_pin    = cfg_we;
  assign #(INPUT_DELAY_NS) cfg_addr_pin  = cfg_addr;
  assign #(INPUT_DELAY_NS) cfg_wdata_pin = cfg_wdata;
  assign #(INPUT_DELAY_NS) test_mode_pin = test_mode;

  eddy_pic dut (
    .clk       (clk),
    .rst_n     (rst_n_pin),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n_pin),
    .smp_data  (smp_data_pin),
    .smp_valid (smp_valid_pin),
    .smp_block (smp_block_pin),
    .sym_data  (sym_data),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready_pin),
    .cfg_req   (cfg_req_pin),
    .cfg_we    (cfg_we_pin),
    .cfg_addr  (cfg_addr_pin),
    .cfg_wdata (cfg_wdata_pin),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .test_mode (test_mode_pin),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Case
  // ---------------------------------------------------------------------------

  logic [31:0] params  [0:7];
  logic [67:0] samples [0:MAX_SAMPLES-1];
  logic [71:0] regs    [0:MAX_REGS-1];
  logic [31:0] symbols [0:MAX_SYMBOLS-1];
  logic [31:0] expected [USERS][$];

  int          sample_count;
  int          reg_count;
  int          symbol_count;
  int          tail_cycles;
  int          failures;
  string       first_failure;
  string       case_dir;
  real         clk_period_ns;
  longint      cycle_limit;

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  longint      edge_count;
  real         clk_rise_ns;
  int          lines_sent;
  bit          resets_done;
  bit          all_sent;
  bit          ops_done;
  bit          scan_done;
  int          symbols_seen;

  // Engine 0's register bus and strobe, seen at its ports
  longint      access_cycle [$];
  logic [7:0]  access_addr  [$];
  logic        access_write [$];
  longint      strobe_cycle [$];
  longint      copy_end [$];

  // Sample port hold for the pairs' strobe lines
  bit          held_line [int];
  longint      release_edge;
  bit          release_set;
  longint      strobe_sent;
  int          strobe_latency;

  // Scan results, one entry a phase step
  int          scan_gap   [$];
  int          scan_delay [$];
  int          fastest_gap;
  int          sweep_step [SWEEP];
  bit          registered;
  int          pairs_done;

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  function automatic void finish_run();
    if (failures == 0) begin
      $display("CROSSING PASS");
    end else begin
      $display("%0d error(s)", failures);
      $display("CROSSING FAIL: %s", first_failure);
    end
    $finish;
  endfunction

  function automatic void fail(string reason);
    failures++;
    if (failures == 1) first_failure = reason;
    $display("ERROR at %0t ns, edge %0d: %s", $time, edge_count, reason);
    if (failures >= 20) finish_run();
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 8.138;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  always @(posedge clk) begin
    edge_count  <= edge_count + 1;
    clk_rise_ns <= $realtime;
  end

  // Phase of clk at a cfg_clk edge: time since the last clk rise
  function automatic real clk_phase();
    real since;
    since = $realtime - clk_rise_ns;
    if (since >= clk_period_ns - 0.001) since = 0.0;
    return since;
  endfunction

  function automatic real wrap(real phase);
    while (phase < 0.0) phase += clk_period_ns;
    while (phase >= clk_period_ns) phase -= clk_period_ns;
    return phase;
  endfunction

  function automatic real distance(real a, real b);
    real d;
    d = wrap(a - b);
    return (d > clk_period_ns / 2.0) ? clk_period_ns - d : d;
  endfunction

  // ---------------------------------------------------------------------------
  // Engine 0 ports
  // ---------------------------------------------------------------------------

  // Sampled at the falling edge, clear of the netlist's clock tree. A value
  // recorded there belongs to the rising edge edge_count.
  always @(negedge clk) begin
    if (resets_done && `ENGINE0.reg_valid === 1'b1) begin
      access_cycle.push_back(edge_count);
      access_addr.push_back(`ENGINE0.reg_addr);
      access_write.push_back(`ENGINE0.reg_write);
    end
    if (resets_done && `ENGINE0.ctl_strobe === 1'b1) strobe_cycle.push_back(edge_count);
  end

`ifndef NETLIST
  logic copy_busy_before;
  always @(negedge clk) begin
    copy_busy_before <= `ENGINE0.u_cfg.copy_busy;
    if (copy_busy_before === 1'b1 && `ENGINE0.u_cfg.copy_busy === 1'b0) copy_end.push_back(edge_count);
  end
`endif

  // ---------------------------------------------------------------------------
  // Setup
  // ---------------------------------------------------------------------------

  initial begin
    rst_n        = 1'b1;
    cfg_rst_n    = 1'b1;
    smp_data     = '0;
    smp_valid    = 1'b0;
    smp_block    = 1'b0;
    sym_ready    = 1'b1;
    cfg_req      = 1'b0;
    cfg_we       = 1'b0;
    cfg_addr     = '0;
    cfg_wdata    = '0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    edge_count   = 0;
    clk_rise_ns  = 0.0;
    lines_sent   = 0;
    resets_done  = 1'b0;
    all_sent     = 1'b0;
    ops_done     = 1'b0;
    scan_done    = 1'b0;
    failures     = 0;
    symbols_seen = 0;
    release_set  = 1'b0;
    strobe_sent  = -1;
    strobe_latency = -1;
    pairs_done   = 0;
    registered   = $test$plusargs("registered");

    load_case();

    fork
      watchdog();
      drive_samples();
      run_operations();
      end_of_run();
    join_none

    // Both resets fall while test_mode bypasses the reset synchronizers, so
    // that every asynchronous clear sees a falling edge
    test_mode = 1'b1;
    #0.5;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    #0.5;
    test_mode = 1'b0;
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    resets_done = 1'b1;
  end

  task automatic load_case();
    string path;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    path = {case_dir, "/crossing/"};
    foreach (params[i]) params[i] = NO_PARAM;
    $readmemh({path, "params.hex"}, params);
    foreach (params[i]) begin
      if (params[i] == NO_PARAM) begin
        fail($sformatf("%sparams.hex is missing or short", path));
        finish_run();
      end
    end
    sample_count = params[0];
    reg_count    = params[1];
    symbol_count = params[2];
    tail_cycles  = params[3];
    if (sample_count > MAX_SAMPLES || reg_count > MAX_REGS || symbol_count > MAX_SYMBOLS
        || sample_count == 0 || reg_count == 0 || symbol_count == 0) begin
      fail("the case is empty or larger than the testbench's arrays");
      finish_run();
    end
    samples[sample_count-1] = NO_SAMPLE;
    regs[reg_count-1]       = NO_OPERATION;
    symbols[symbol_count-1] = NO_SYMBOL;
    $readmemh({path, "samples.hex"}, samples, 0, sample_count - 1);
    $readmemh({path, "regs.hex"}, regs, 0, reg_count - 1);
    $readmemh({path, "symbols.hex"}, symbols, 0, symbol_count - 1);
    if (samples[sample_count-1] == NO_SAMPLE || regs[reg_count-1] == NO_OPERATION
        || symbols[symbol_count-1] == NO_SYMBOL) begin
      fail("a case file holds fewer lines than params.hex gives");
      finish_run();
    end
    for (int line = 0; line < symbol_count; line++) expected[symbols[line][24:21]].push_back(symbols[line]);
    for (int line = 0; line + 1 < reg_count; line++)
      if (is_pair(regs[line], regs[line + 1])) held_line[int'(regs[line][71:48]) + 1] = 1'b1;
    if (held_line.num() != SWEEP) begin
      fail($sformatf("the case holds %0d pairs, %0d expected", held_line.num(), SWEEP));
      finish_run();
    end
    cycle_limit = 4 * (longint'(LEAD_CYCLES) + longint'(SAMPLE_SPACING) * sample_count + tail_cycles)
                + 2_000_000;
    $display("case crossing: %0d samples, %0d register operations, %0d symbols, clk %.3f ns",
             sample_count, reg_count, symbol_count, clk_period_ns);
  endtask

  task automatic watchdog();
    wait (edge_count >= cycle_limit);
    fail($sformatf("watchdog: %0d of %0d samples sent, %0d symbols checked", lines_sent, sample_count,
                   symbols_seen));
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Sample port
  // ---------------------------------------------------------------------------

  // A pair's strobe line waits until the operations release it at a given
  // edge. The first strobe gives the port's latency to ctl_strobe.
  task automatic drive_samples();
    wait (resets_done && scan_done);
    repeat (LEAD_CYCLES) @(posedge clk);
    for (int line = 0; line < sample_count; line++) begin
      if (held_line.exists(line)) begin
        wait (release_set);
        @(posedge clk);
        while (edge_count + 1 < release_edge) @(posedge clk);
        if (edge_count + 1 != release_edge) fail($sformatf("strobe line %0d released late", line));
        release_set = 1'b0;
      end
      smp_valid <= 1'b1;
      smp_block <= samples[line][64];
      smp_data  <= samples[line][63:0];
      if (samples[line][64] && strobe_sent < 0) strobe_sent = edge_count + 1;
      @(posedge clk);
      lines_sent = line + 1;
      for (int gap = 1; gap < SAMPLE_SPACING; gap++) begin
        smp_valid <= 1'b0;
        smp_block <= 1'b0;
        @(posedge clk);
      end
    end
    smp_valid <= 1'b0;
    all_sent = 1'b1;
  endtask

  always @(negedge clk) begin
    if (strobe_latency < 0 && strobe_sent >= 0 && `ENGINE0.ctl_strobe === 1'b1) begin
      strobe_latency = int'(edge_count - strobe_sent);
      $display("PROBE crossing strobe_latency %0d", strobe_latency);
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol port
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    if (resets_done && sym_valid === 1'b1 && sym_ready) begin
      symbols_seen++;
      if ($isunknown(sym_data)) begin
        fail($sformatf("symbol word 0x%08x holds unknown bits", sym_data));
      end else if (expected[sym_data[24:21]].size() == 0) begin
        fail($sformatf("symbol 0x%08x of user %0d was not expected", sym_data, sym_data[24:21]));
      end else begin
        if (sym_data !== expected[sym_data[24:21]][0])
          fail($sformatf("symbol of user %0d block %0d differs: got 0x%08x, expected 0x%08x",
                         sym_data[24:21], sym_data[31:25], sym_data, expected[sym_data[24:21]][0]));
        void'(expected[sym_data[24:21]].pop_front());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------

  // The controller runs at its shortest legal spacing. By default cfg_req
  // follows cfg_ack within the cycle: it falls as soon as cfg_ack is 1 and
  // the next request rises as soon as cfg_ack is 0, both timed from the
  // block's cfg_clk edge. With +registered the controller takes cfg_ack as
  // it stood before each edge and answers at that edge, one cycle later on
  // each side. The task starts at a cfg_clk rising edge, and the watchdog
  // ends a handshake that never completes.
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata);
    logic ack;
    cfg_we    <= write;
    cfg_addr  <= addr;
    cfg_wdata <= data;
    cfg_req   <= 1'b1;
    if (registered) begin
      do begin
        @(negedge cfg_clk);
        ack   = cfg_ack;
        rdata = cfg_rdata;
        @(posedge cfg_clk);
      end while (ack !== 1'b1);
      cfg_req <= 1'b0;
      do begin
        @(negedge cfg_clk);
        ack = cfg_ack;
        @(posedge cfg_clk);
      end while (ack !== 1'b0);
    end else begin
      wait (cfg_ack === 1'b1);
      rdata = cfg_rdata;
      cfg_req <= 1'b0;
      wait (cfg_ack === 1'b0);
    end
  endtask

  // Waits for a cfg_clk rising edge at the given phase of clk
  task automatic phase_edge(input real phase);
    int edges;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      if (++edges > PHASE_EDGES) begin
        fail($sformatf("no cfg_clk edge within %.3f ns of phase %.3f ns", PHASE_BAND_NS, phase));
        finish_run();
      end
    end while (distance(clk_phase(), phase) > PHASE_BAND_NS);
  endtask

  // ---------------------------------------------------------------------------
  // Phase scan
  // ---------------------------------------------------------------------------

  // Two back-to-back reads of engine 0 at each phase step. The gap between
  // their accesses at the engine is the crossing's, for any access kind.
  task automatic phase_scan();
    logic [31:0] data;
    longint      launch;
    int          first;
    int          steps;
    int          run;
    int          best_run;
    int          best_end;
    int          center;
    steps = int'(clk_period_ns / SCAN_STEP_NS);
    @(posedge cfg_clk);
    transfer(1'b0, ADDR_ID, '0, data);
    if (data !== ID_VALUE) fail($sformatf("ID read 0x%08x after the reset", data));
    fastest_gap = 1 << 30;
    for (int step = 0; step < steps; step++) begin
      phase_edge(step * SCAN_STEP_NS);
      launch = edge_count;
      first  = access_cycle.size();
      transfer(1'b0, ADDR_STATUS0, '0, data);
      transfer(1'b0, ADDR_STATUS0, '0, data);
      repeat (2) @(negedge clk);
      if (access_cycle.size() != first + 2) begin
        fail($sformatf("scan step %0d: %0d engine accesses seen, 2 expected", step, access_cycle.size() - first));
        finish_run();
      end
      scan_gap.push_back(int'(access_cycle[first + 1] - access_cycle[first]));
      scan_delay.push_back(int'(access_cycle[first] - launch));
      if (scan_gap[step] < fastest_gap) fastest_gap = scan_gap[step];
      $display("PROBE crossing scan phase %.3f gap %0d delay %0d", step * SCAN_STEP_NS, scan_gap[step],
               scan_delay[step]);
    end

    // Longest run of fastest steps, around the circle
    run = 0;
    best_run = 0;
    best_end = 0;
    for (int n = 0; n < 2 * steps; n++) begin
      run = (scan_gap[n % steps] == fastest_gap) ? run + 1 : 0;
      if (run > best_run && run <= steps) begin
        best_run = run;
        best_end = n % steps;
      end
    end
    // Centre, both ends, then one and three steps outside
    center = best_end - best_run / 2;
    sweep_step[0] = center;
    sweep_step[1] = best_end - best_run + 1;
    sweep_step[2] = best_end;
    sweep_step[3] = best_end - best_run;
    sweep_step[4] = best_end + 1;
    sweep_step[5] = best_end - best_run - 2;
    sweep_step[6] = best_end + 3;
    foreach (sweep_step[n]) sweep_step[n] = (sweep_step[n] + steps) % steps;
    $display("PROBE crossing fastest gap %0d cycles at phases %.3f to %.3f ns, centre %.3f ns",
             fastest_gap, sweep_step[1] * SCAN_STEP_NS, sweep_step[2] * SCAN_STEP_NS, center * SCAN_STEP_NS);
    if (fastest_gap <= COPY_CYCLES)
      fail($sformatf("the crossing spaces two accesses by %0d cycles, within the copy's %0d",
                     fastest_gap, COPY_CYCLES));
  endtask

  // ---------------------------------------------------------------------------
  // Register operations
  // ---------------------------------------------------------------------------

  // A COMMIT to engine 0 on the last line before a strobe, with a write on
  // the strobe's line, is a pair. The COMMIT is raised at the next phase of
  // the sweep, the write follows at the shortest spacing, and the strobe
  // line is released so that ctl_strobe falls between them.
  task automatic run_operations();
    logic [71:0] op;
    logic [71:0] next;
    logic [31:0] data;
    int          start_line;
    wait (resets_done);
    phase_scan();
    scan_done = 1'b1;
    for (int line = 0; line < reg_count; line++) begin
      op         = regs[line];
      start_line = op[71:48];
      next       = (line + 1 < reg_count) ? regs[line + 1] : '0;
      if (is_pair(op, next)) begin
        wait (lines_sent > start_line);
        run_pair(op[43:32], next[43:32], next[31:0]);
        line++;
        continue;
      end
      wait (lines_sent > start_line || all_sent);
      @(posedge cfg_clk);
      case (op[47:44])
        OP_WRITE: transfer(1'b1, op[43:32], op[31:0], data);
        OP_READ: begin
          transfer(1'b0, op[43:32], '0, data);
          if (data !== op[31:0])
            fail($sformatf("read of 0x%03x (regs.hex line %0d): got 0x%08x, expected 0x%08x",
                           op[43:32], line, data, op[31:0]));
          else
            $display("PROBE crossing read 0x%03x 0x%08x as expected", op[43:32], data);
        end
        default: fail($sformatf("regs.hex line %0d has an operation %0d this testbench does not run",
                                line, op[47:44]));
      endcase
    end
    ops_done = 1'b1;
  endtask

  function automatic bit is_pair(logic [71:0] op, logic [71:0] next);
    return op[47:44] == OP_WRITE && op[43:32] == ADDR_COMMIT && (int'(op[71:48]) + 1) % BLOCK_LINES == 0
           && next[47:44] == OP_WRITE && int'(next[71:48]) == int'(op[71:48]) + 1;
  endfunction

  task automatic run_pair(input logic [11:0] commit_addr, input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    real         phase;
    real         seen;
    longint      launch;
    int          step;
    int          first;
    int          strobes;
    int          copies;
    longint      commit_at;
    longint      strobe_at;
    longint      write_at;
    int          gap;

    if (strobe_latency < 0) begin
      fail("a pair came before the first strobe gave the port's latency");
      finish_run();
    end
    step  = sweep_step[pairs_done % SWEEP];
    phase = step * SCAN_STEP_NS;
    repeat (SAMPLE_SPACING) @(posedge clk);
    phase_edge(phase);
    seen    = clk_phase();
    launch  = edge_count;
    first   = access_cycle.size();
    strobes = strobe_cycle.size();
    copies  = copy_end.size();
    release_edge = launch + scan_delay[step] + STROBE_AFTER - strobe_latency;
    release_set  = 1'b1;
    transfer(1'b1, commit_addr, '0, data);
    transfer(1'b1, addr, value, data);
    repeat (4 * COPY_CYCLES) @(negedge clk);

    if (access_cycle.size() != first + 2 || strobe_cycle.size() != strobes + 1) begin
      fail($sformatf("pair %0d: %0d accesses and %0d strobes at engine 0, 2 and 1 expected", pairs_done,
                     access_cycle.size() - first, strobe_cycle.size() - strobes));
      finish_run();
    end
    commit_at = access_cycle[first];
    write_at  = access_cycle[first + 1];
    strobe_at = strobe_cycle[strobes];
    gap       = int'(write_at - commit_at);
    if (access_addr[first] !== LOCAL_COMMIT || access_write[first] !== 1'b1
        || access_addr[first + 1] !== addr[7:0] || access_write[first + 1] !== 1'b1)
      fail($sformatf("pair %0d: engine 0 saw other accesses than the COMMIT and the write", pairs_done));
    if (!(commit_at < strobe_at && strobe_at < write_at))
      fail($sformatf("pair %0d: COMMIT at %0d, strobe at %0d, write at %0d: the strobe is not between them",
                     pairs_done, commit_at, strobe_at, write_at));
    if (gap != scan_gap[step])
      fail($sformatf("pair %0d: gap %0d at phase %.3f ns, the scan gave %0d", pairs_done, gap, seen,
                     scan_gap[step]));
    if (pairs_done % SWEEP == 0 && gap != fastest_gap)
      fail($sformatf("pair %0d: gap %0d at the fastest phase, %0d expected", pairs_done, gap, fastest_gap));
    $display("PROBE crossing pair %0d phase %.3f gap %0d strobe %0d copy_end %0s finger 0x%08x",
             pairs_done, seen, gap, int'(strobe_at - commit_at),
             (copy_end.size() > copies) ? $sformatf("%0d", copy_end[copies] - commit_at) : "-", value);
    pairs_done++;
  endtask

  // ---------------------------------------------------------------------------
  // End of the run
  // ---------------------------------------------------------------------------

  task automatic end_of_run();
    int left;
    wait (all_sent);
    repeat (tail_cycles) @(posedge clk);
    wait (ops_done);
    repeat (64) @(posedge clk);
    left = 0;
    foreach (expected[user]) left += expected[user].size();
    if (left != 0) fail($sformatf("%0d expected symbols never came", left));
    if (pairs_done != SWEEP) fail($sformatf("%0d pairs driven, %0d expected", pairs_done, SWEEP));
    $display("FIGURE crossing_fastest_gap_cycles %0d", fastest_gap);
    $display("FIGURE crossing_pairs %0d", pairs_done);
    $display("FIGURE crossing_symbols %0d", symbols_seen);
    finish_run();
  endtask

endmodule
