// =============================================================================
// eddy_pic_tb.sv
// Self-checking top-level testbench of Eddy-PIC
// =============================================================================

`timescale 1ns/1ps

module eddy_pic_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int          MAX_SAMPLES    = 1 << 17;
  localparam int          MAX_REGS       = 1 << 12;
  localparam int          MAX_SYMBOLS    = 1 << 16;
  localparam int          USERS          = 16;
  localparam int          ENGINES        = 4;
  localparam int          BANKS          = 8;

  localparam real         CFG_PERIOD_NS  = 20.0;
  localparam real         CFG_PHASE_NS   = 3.217;
  localparam int          RESET_CYCLES   = 8;
  localparam int          MIN_RESET      = 4;
  localparam int          LEAD_CYCLES    = 64;
  localparam int          SAMPLE_SPACING = 16;
  localparam int          MIN_SPACING    = 8;
  localparam int          ACK_TIMEOUT    = 2000;
  localparam int          PENDING_RESET  = 16;

  localparam logic [31:0] ID_VALUE       = 32'hED1C_0801;
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_SOLVE     = 12'h001;
  localparam logic [11:0] ADDR_BLOCK     = 12'h002;
  localparam logic [11:0] ADDR_STATUS    = 12'h003;
  localparam logic [11:0] ADDR_PERIOD    = 12'h004;
  localparam logic [11:0] ADDR_LAST      = 12'h005;
  localparam logic [11:0] ADDR_DROPS     = 12'h006;
  localparam int          LOCAL_LATENCY  = 'h90;
  localparam int          LOCAL_STATUS   = 'h81;
  localparam int          BANK_LATENCY   = 5;
  localparam int          LOCAL_USER     = 'h40;
  localparam int          FINGERS        = ID_VALUE[15:8];
  localparam int          LOCAL_USERS    = FINGERS / 4;
  localparam logic [31:0] SOLVE_RESET    = 32'h0006_0400;
  localparam logic [31:0] SOLVE_FIELDS   = 32'h000F_7FFF;
  localparam logic [31:0] LATENCY_RESET  = 32'h0000_000F;
  localparam int          ROBIN_WORDS    = 32;

  localparam int          BLOCK_LINES    = 512;
  localparam int          PERIOD_LINE    = 256;
  localparam int          BLOCK_TAGS     = 128;
  localparam int          MAX_USER_BLOCK = 32;
  localparam int          STALL_LIMIT    = 3000;
  localparam int          QUEUE_DRAIN    = 4 * 96;
  localparam int          PERIOD_LIMIT   = 8192;
  localparam int          DUE_READ       = 25;
  localparam int          DUE_MARGIN     = 5;
  localparam int          DUE_BAND       = 2;
  localparam int          FLAG_LEAD      = 48;
  localparam int          FLAG_LAG       = 8;
  localparam int          FLAG_LIMIT     = 64;
  localparam int          PASS_CYCLES    = FINGERS * 256;
  localparam int          PORT_SETTLE    = 6;
  localparam int          CORE_RELEASE   = 2;
  localparam int          TOP_SERVE      = 3;
  localparam int          ENGINE_SERVE   = 5;
  localparam int          ACK_RETURN     = 3;
  localparam int          REG_KINDS      = 7;
  localparam int          KIND_DROPS     = 7;

  // The bench asserts a reset or raises a request between clock edges, an
  // odd number of picoseconds after an edge, so that no edge of either clock
  // meets it and the edges that follow are counted without a race
  localparam real         PHASE_SKEW_NS  = 1.013;
  localparam real         EDGE_STEP_NS   = 0.001;

  // Port clear and reset cuts
  localparam int          PORT_CLEAR     = 3;
  localparam int          ACK_CLEAR      = 5;
  localparam real         PIN_WINDOW_NS  = 0.5;
  localparam int          CORE_CUTS      = 48;
  localparam int          CFG_CUTS       = 40;
  localparam int          CUT_KINDS      = 5;
  localparam int          CORE_CUT_SPAN  = 48;
  localparam int          CFG_CUT_SPAN   = 16;
  localparam int          CUT_RESET      = 16;
  localparam int          CUT_SPACING    = 12;
  localparam int          CUT_EXTRA      = 8;

  // Fill values that no case line can hold, to find short files
  localparam logic [31:0] NO_PARAM       = 32'hFFFF_FFFF;
  localparam logic [67:0] NO_SAMPLE      = {4'hF, 64'h0};
  localparam logic [71:0] NO_OPERATION   = {24'h0, 4'hF, 44'h0};
  localparam logic [31:0] NO_SYMBOL      = 32'hFFFF_FFFF;

  localparam int          OP_WRITE       = 1;
  localparam int          OP_READ        = 2;
  localparam int          OP_CORE_RESET  = 3;
  localparam int          OP_CFG_RESET   = 4;
  localparam int          OP_BOTH_RESETS = 5;

  // ---------------------------------------------------------------------------
  // Ports of the design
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

  eddy_pic dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_block (smp_block),
    .sym_data  (sym_data),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [31:0] params  [0:7];
  logic [67:0] samples [0:MAX_SAMPLES-1];
  logic [71:0] regs    [0:MAX_REGS-1];
  logic [31:0] symbols [0:MAX_SYMBOLS-1];

  logic [31:0] expected      [USERS][$];
  int          expected_line [USERS][$];

  string test_name;
  string case_dir;
  int    sample_count;
  int    reg_count;
  int    symbol_count;
  int    tail_cycles;
  int    ready_mode;
  int    stall_length;
  int    stall_line;
  int    period_bound;
  int    seed;
  int    max_errors;
  bit    cut_sweep;
  bit    min_reset;
  bit    pending_access;
  bit    figures;
  bit    drop_run;
  int    due_period;
  int    symbol_cuts;
  int    core_cut_count;
  int    cfg_cut_count;
  int    sample_spacing;
  int    spacing_until;
  bit    overload;
  int    drops_expected;
  bit    late_run;
  int    overload_symbols;
  int    due_line [2];
  int    due_span [2];
  int    first_strobe_line;
  int    stall_end_line;
  real   clk_period_ns;

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  bit          armed;
  bit          resets_done;
  bit          all_sent;
  bit          ops_done;
  int          lines_sent;
  longint      cycle;
  longint      cycle_limit;
  int          stall_left;
  int          failures;
  string       first_failure;
  int          symbols_seen;
  bit          read_pending;
  bit          request_in_reset;
  bit          flags_checked;
  bit          due_checked;
  bit          periods_checked;
  bit          bus_busy;

  // Engines of the first ROBIN_WORDS words after a stall
  bit          stall_over;
  int          robin_words;
  logic [1:0]  robin_last;
  bit          robin_broken;
  string       robin_order;

  // Reset-phase trials
  bit          reset_phase;
  bit          phase_watch;
  bit          phase_core;
  bit          phase_cfg;
  logic [31:0] phase_rdata;
  bit          phase_acked;
  realtime     ack_rise_time;
  int          phase_trials;

  // Port values in a reset
  bit          edge_watch;
  realtime     clk_rise_time;
  realtime     cfg_rise_time;
  realtime     core_fall_time;
  realtime     cfg_fall_time;
  bit          core_window;
  bit          cfg_window;
  int          core_edge;
  int          cfg_edge;
  int          core_clear;
  int          cfg_clear;
  int          core_cleared;
  int          cfg_cleared;
  bit          sym_quiet;
  bit          cfg_quiet;
  logic        sym_valid_before;
  logic        sym_ready_before;
  logic [31:0] sym_data_before;
  logic        cfg_ack_before;
  logic [31:0] cfg_rdata_before;
  int          core_cfg_edge;
  int          ack_last_edge;
  int          ack_rise_edge;

  // Cut trials
  int unsigned cut_state;
  int          cut_ready;
  bit          cut_replay;
  bit          cut_fired;
  bit          replay_done;
  bit          writes_done;
  int          replay_lines;
  int          replay_end;
  int          cut_moved;
  logic [31:0] first_symbols [USERS][$];
  int          cut_index     [USERS];

  // Period lengths that PERIOD_LAST gave in the workload, one per period
  int          periods_read;
  int          longest_period;

  // Whole-block accounting of the drop run, per user in symbols.hex order
  int          block_size  [USERS][$];
  int          block_taken [USERS];
  int          drops       [ENGINES];
  int          dropped_blocks;
  int          late_blocks;
  int          late_complete;

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  function automatic void finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d error(s)", failures);
      $display("BENCH FAIL: %s", first_failure);
    end
    $finish;
  endfunction

  function automatic void fail(string reason);
    failures++;
    if (failures == 1) first_failure = reason;
    $display("ERROR at %0t ns, cycle %0d: %s", $time, cycle, reason);
    if (failures >= max_errors) finish_run();
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 8.138;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // cfg_clk starts at its own phase so that its edges drift against clk
  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Setup and initial reset
  // ---------------------------------------------------------------------------

  initial begin
    rst_n            = 1'b1;
    cfg_rst_n        = 1'b1;
    smp_data         = '0;
    smp_valid        = 1'b0;
    smp_block        = 1'b0;
    sym_ready        = 1'b0;
    cfg_req          = 1'b0;
    cfg_we           = 1'b0;
    cfg_addr         = '0;
    cfg_wdata        = '0;
    test_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    armed            = 1'b0;
    resets_done      = 1'b0;
    all_sent         = 1'b0;
    ops_done         = 1'b0;
    lines_sent       = 0;
    cycle            = 0;
    cycle_limit      = 0;
    stall_left       = 0;
    failures         = 0;
    first_failure    = "";
    symbols_seen     = 0;
    read_pending     = 1'b0;
    request_in_reset = 1'b0;
    flags_checked    = 1'b0;
    due_checked      = 1'b0;
    periods_checked  = 1'b0;
    bus_busy         = 1'b0;
    periods_read     = 0;
    phase_watch      = 1'b0;
    phase_core       = 1'b0;
    phase_cfg        = 1'b0;
    phase_rdata      = '0;
    phase_acked      = 1'b0;
    ack_rise_time    = 0;
    phase_trials     = 0;
    stall_over       = 1'b0;
    robin_words      = 0;
    robin_order      = "";
    robin_last       = '0;
    robin_broken     = 1'b0;
    longest_period   = 0;
    dropped_blocks   = 0;
    late_blocks      = 0;
    late_complete    = 0;
    foreach (block_taken[user]) block_taken[user] = 0;
    foreach (drops[engine]) drops[engine] = 0;
    edge_watch       = 1'b0;
    clk_rise_time    = 0;
    cfg_rise_time    = 0;
    core_window      = 1'b0;
    cfg_window       = 1'b0;
    sym_quiet        = 1'b0;
    cfg_quiet        = 1'b0;
    core_cfg_edge    = 0;
    ack_last_edge    = -1;
    ack_rise_edge    = -1;
    cut_ready        = -1;
    cut_replay       = 1'b0;
    cut_fired        = 1'b0;

    load_case();

    // The other processes start here, once every bench variable has its value
    fork
      watchdog();
      drive_samples();
      run_operations();
      end_of_run();
      if (drop_run) drop_flags_at_stall();
      if (due_period >= 0) due_time_check();
      if (figures) period_lengths();
    join_none

    // Both resets fall before the first clock edge while test_mode bypasses
    // the reset synchronizers, so that every asynchronous clear in the design
    // sees a falling edge from a random start state, as a level would clear
    // it at power-up. test_mode returns to 0 while the resets are still low.
    // The synchronizers hold their start value until they take the assertion
    // on their own clocks, so the ports are judged from edge 3 of each clock,
    // as in any other reset.
    test_mode = 1'b1;
    #0.5;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    #0.5;
    test_mode  = 1'b0;
    edge_watch = 1'b1;

    repeat (min_reset ? MIN_RESET : RESET_CYCLES) @(posedge cfg_clk);
    armed = 1'b1;
    cfg_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    resets_done = 1'b1;
  end

  task automatic load_case();
    string path;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    cut_sweep      = $test$plusargs("cut_sweep");
    min_reset      = $test$plusargs("min_reset");
    pending_access = $test$plusargs("pending_access");
    if (!$value$plusargs("symbol_cuts=%d", symbol_cuts)) symbol_cuts = 0;
    if (!$value$plusargs("core_cuts=%d", core_cut_count)) core_cut_count = (test_name == "reset_core") ? CORE_CUTS : 0;
    if (!$value$plusargs("cfg_cuts=%d", cfg_cut_count)) cfg_cut_count = (test_name == "reset_cfg") ? CFG_CUTS : 0;
    cut_state      = 32'h9E37_79B9 ^ 32'(seed);
    figures        = (test_name == "workload");
    reset_phase    = (test_name.substr(0, 5) == "reset_");
    if (!$value$plusargs("due_period=%d", due_period)) due_period = -1;
    due_span       = '{0, 0};
    due_line       = '{0, 0};
    void'($urandom(seed));

    // Which blocks an overload run drops depends on the design's timing, so
    // the bench prints the symbol words there and compares none of them.
    // They are held to the model with the drops that the run shows.
    if (!$value$plusargs("spacing=%d", sample_spacing)) sample_spacing = SAMPLE_SPACING;
    if (!$value$plusargs("spacing_until=%d", spacing_until)) spacing_until = -1;
    overload         = $test$plusargs("overload");
    overload_symbols = 0;

    // A run with +drops=N compares every word with a case written with the
    // drops that the design makes at this spacing, and expects N of them
    if (!$value$plusargs("drops=%d", drops_expected)) drops_expected = -1;
    late_run = overload || drops_expected >= 0;
    if (sample_spacing < MIN_SPACING) begin
      fail($sformatf("sample spacing of %0d cycles is below the interface's limit of %0d", sample_spacing,
                     MIN_SPACING));
      finish_run();
    end

    path = {case_dir, "/", test_name, "/"};
    foreach (params[i]) params[i] = NO_PARAM;
    $readmemh({path, "params.hex"}, params);
    foreach (params[i]) begin
      if (params[i] == NO_PARAM) begin
        fail($sformatf("%sparams.hex is missing or has fewer than 8 lines", path));
        finish_run();
      end
    end

    sample_count = params[0];
    reg_count    = params[1];
    symbol_count = params[2];
    tail_cycles  = params[3];
    // The last period of an overload run can wait for the one before it to end
    if (late_run) tail_cycles += PERIOD_LIMIT;
    ready_mode   = params[4];
    stall_length = params[5];
    stall_line   = params[6];
    period_bound = params[7];
    if (sample_count > MAX_SAMPLES || reg_count > MAX_REGS || symbol_count > MAX_SYMBOLS) begin
      fail($sformatf("case %s is larger than the bench's arrays", test_name));
      finish_run();
    end

    if (sample_count > 0) begin
      samples[sample_count-1] = NO_SAMPLE;
      $readmemh({path, "samples.hex"}, samples, 0, sample_count - 1);
      if (samples[sample_count-1] == NO_SAMPLE) fail("samples.hex holds fewer lines than params.hex gives");
    end
    if (reg_count > 0) begin
      regs[reg_count-1] = NO_OPERATION;
      $readmemh({path, "regs.hex"}, regs, 0, reg_count - 1);
      if (regs[reg_count-1] == NO_OPERATION) fail("regs.hex holds fewer lines than params.hex gives");
    end
    if (symbol_count > 0) begin
      symbols[symbol_count-1] = NO_SYMBOL;
      $readmemh({path, "symbols.hex"}, symbols, 0, symbol_count - 1);
      if (symbols[symbol_count-1] == NO_SYMBOL) fail("symbols.hex holds fewer lines than params.hex gives");
    end
    if (failures != 0) finish_run();

    for (int line = 0; line < symbol_count; line++) begin
      expected[symbols[line][24:21]].push_back(symbols[line]);
      expected_line[symbols[line][24:21]].push_back(line);
      first_symbols[symbols[line][24:21]].push_back(symbols[line]);
    end

    // The symbol cuts replay the case up to its first reset
    replay_end = sample_count;
    for (int line = reg_count - 1; line >= 0; line--)
      if (regs[line][47:44] >= OP_CORE_RESET) replay_end = regs[line][71:48];

    cycle_limit = 2 * (longint'(LEAD_CYCLES) + longint'(SAMPLE_SPACING) * sample_count + tail_cycles)
                + 100_000 + 4_000 * longint'(reg_count)
                + longint'(symbol_cuts) * 2 * (longint'(LEAD_CYCLES) + longint'(CUT_SPACING) * replay_end);
    $display("case %s: %0d samples, %0d register operations, %0d symbols, clk %.3f ns",
             test_name, sample_count, reg_count, symbol_count, clk_period_ns);

    // A stall beyond the stated limit may drop whole blocks of a user
    drop_run = (ready_mode == 2 && stall_length > STALL_LIMIT);
    if (drop_run) begin
      $display("sym_ready low for %0d cycles from sample line %0d, beyond the limit of %0d: whole-block drop checks",
               stall_length, stall_line, STALL_LIMIT);
      load_user_blocks();
    end
  endtask

  // ---------------------------------------------------------------------------
  // User blocks of the drop run
  // ---------------------------------------------------------------------------

  // Block tags stand for block numbers only in a case without core resets and
  // with fewer than 128 blocks.
  task automatic load_user_blocks();
    logic [31:0] word;
    logic [6:0]  tag;
    int          index;
    int          size;

    for (int line = 0; line < reg_count; line++) begin
      if (regs[line][47:44] == OP_CORE_RESET || regs[line][47:44] == OP_BOTH_RESETS) begin
        fail("the drop run needs a case without core resets");
        finish_run();
      end
    end
    if (sample_count >= BLOCK_LINES * BLOCK_TAGS) begin
      fail("the drop run needs a case of fewer than 128 blocks");
      finish_run();
    end

    first_strobe_line = -1;
    for (int line = 0; line < sample_count && first_strobe_line < 0; line++)
      if (samples[line][64]) first_strobe_line = line;
    if (first_strobe_line < 0) begin
      fail("samples.hex holds no block strobe");
      finish_run();
    end
    stall_end_line = stall_line + (stall_length + QUEUE_DRAIN + SAMPLE_SPACING - 1) / SAMPLE_SPACING;

    // Split each user's symbols into blocks of 256/SF words, index 0 upwards
    for (int user = 0; user < USERS; user++) begin
      index = 0;
      for (int n = 0; n < expected[user].size(); n++) begin
        word = expected[user][n];
        if (n == 0 || word[20:16] == 0 || word[31:25] != tag) begin
          block_size[user].push_back(0);
          index = 0;
          late_blocks += after_stall(word[31:25]);
        end
        if (word[20:16] != index)
          fail($sformatf("symbols.hex line %0d: index %0d in block %0d of user %0d, expected %0d",
                         expected_line[user][n], word[20:16], word[31:25], user, index));
        block_size[user][block_size[user].size() - 1]++;
        tag = word[31:25];
        index++;
      end
      for (int n = 0; n < block_size[user].size(); n++) begin
        size = block_size[user][n];
        if (size > MAX_USER_BLOCK || (size & (size - 1)) != 0)
          fail($sformatf("user %0d holds a block of %0d symbols, which is not 256/SF", user, size));
      end
    end

    if (late_blocks == 0) fail("the case holds no user block after the stall");
    if (failures != 0) finish_run();
    $display("stall over sample lines %0d to %0d with the queue drain, %0d user blocks after it",
             stall_line, stall_end_line, late_blocks);
  endtask

  // Room for block b is reserved in pass B of period b+1, which starts at
  // half-chip 256 of block b+2. Only a period that overlaps the stall and the
  // drain of four full queues after it can find a queue without room.
  function automatic int period_line(int block);
    return first_strobe_line + BLOCK_LINES * (block + 2) + PERIOD_LINE;
  endfunction

  function automatic bit stall_may_drop(int block);
    return period_line(block) <= stall_end_line && period_line(block) + BLOCK_LINES > stall_line;
  endfunction

  function automatic bit after_stall(int block);
    return period_line(block) > stall_end_line;
  endfunction

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  task automatic watchdog();
    wait (cycle >= cycle_limit);
    fail($sformatf("watchdog after %0d cycles (%0d of %0d samples sent, %0d symbols checked)",
                   cycle, lines_sent, sample_count, symbols_seen));
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Sample port
  // ---------------------------------------------------------------------------

  // Words between samples carry random data and strobes, which the port must ignore
  task automatic drive_samples();
    wait (resets_done);
    repeat (LEAD_CYCLES) @(posedge clk);
    for (int line = 0; line < sample_count; line++) begin
      int spacing;
      spacing    = line_spacing(line + 1);
      smp_valid <= 1'b1;
      smp_block <= samples[line][64];
      smp_data  <= samples[line][63:0];
      if (ready_mode == 2 && line == stall_line) stall_left = stall_length;
      @(posedge clk);
      lines_sent = line + 1;
      for (int gap = 1; gap < spacing; gap++) begin
        smp_valid <= 1'b0;
        smp_block <= 1'($urandom);
        smp_data  <= {$urandom, $urandom};
        @(posedge clk);
      end
    end
    smp_valid <= 1'b0;
    all_sent = 1'b1;
  endtask

  // Cycles from the acceptance of line n-1 to that of line n. In the due-time
  // check the 512 lines after due_line[i] take due_span[i] cycles in all.
  function automatic int line_spacing(int line);
    int offset;
    if (spacing_until >= 0 && line >= spacing_until) return SAMPLE_SPACING;
    if (due_period < 0) return sample_spacing;
    foreach (due_line[i]) begin
      offset = line - due_line[i];
      if (offset >= 1 && offset <= BLOCK_LINES) begin
        if (due_span[i] == 0) begin
          fail("the due-time spacing was not known before its first line");
          due_period = -1;
          return sample_spacing;
        end
        return (offset * due_span[i]) / BLOCK_LINES - ((offset - 1) * due_span[i]) / BLOCK_LINES;
      end
    end
    return sample_spacing;
  endfunction

  // ---------------------------------------------------------------------------
  // Symbol port
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (cut_ready >= 0) begin
      sym_ready <= cut_ready[0];
    end else begin
      case (ready_mode)
        1:       sym_ready <= ($urandom_range(3) != 0);
        2:       sym_ready <= (stall_left == 0);
        default: sym_ready <= 1'b1;
      endcase
    end
    if (stall_left > 0) stall_left <= stall_left - 1;
    if (stall_left == 1) stall_over <= 1'b1;
  end

  always @(posedge clk) begin
    if (armed && sym_valid && sym_ready && !cut_replay) begin
      if (drop_run) check_block_symbol(sym_data);
      else          check_symbol(sym_data);
      if (stall_over && !drop_run && robin_words < ROBIN_WORDS) count_robin(sym_data[24:23]);
    end
  end

  // A stall within the limit ends with a whole block in every queue, more
  // than ROBIN_WORDS / ENGINES symbols each, so the round robin must take the
  // engines in turn. The first two words sat in the output buffer, which was
  // filled before the stall.
  function automatic void count_robin(logic [1:0] engine);
    robin_words++;
    robin_order = {robin_order, $sformatf("%0d", engine)};
    if (robin_words > 2 && engine != robin_last + 2'd1 && !robin_broken) begin
      robin_broken = 1'b1;
      fail($sformatf("word %0d after the stall came from engine %0d, after engine %0d: not a round robin",
                     robin_words, engine, robin_last));
    end
    robin_last = engine;
    if (robin_words == ROBIN_WORDS)
      $display("first %0d words after the stall from engines %s", ROBIN_WORDS, robin_order);
  endfunction

  function automatic void check_symbol(logic [31:0] word);
    int user;
    user = word[24:21];
    symbols_seen++;
    if ($isunknown(word)) begin
      fail($sformatf("symbol word 0x%08x holds unknown bits", word));
    end else if (overload) begin
      overload_symbols++;
      $display("SYMBOL 0x%08x", word);
    end else if (expected[user].size() == 0) begin
      fail($sformatf("symbol 0x%08x of user %0d (block %0d, index %0d) was not expected",
                     word, user, word[31:25], word[20:16]));
    end else begin
      if (word !== expected[user][0]) begin
        fail($sformatf("symbol of user %0d differs: got 0x%08x, expected 0x%08x (symbols.hex line %0d)",
                       user, word, expected[user][0], expected_line[user][0]));
      end
      void'(expected[user].pop_front());
      void'(expected_line[user].pop_front());
    end
  endfunction

  // A block that a later block of its user overtakes counts as dropped. A block
  // once started must run to its end in index order.
  function automatic void check_block_symbol(logic [31:0] word);
    int          user;
    int          skip;
    int          offset;
    logic [31:0] head;

    user = word[24:21];
    symbols_seen++;
    if ($isunknown(word)) begin
      fail($sformatf("symbol word 0x%08x holds unknown bits", word));
      return;
    end

    if (block_taken[user] == 0) begin
      skip   = 0;
      offset = 0;
      while (skip < block_size[user].size() && expected[user][offset][31:25] != word[31:25]) begin
        offset += block_size[user][skip];
        skip++;
      end
      if (skip == block_size[user].size()) begin
        fail($sformatf("symbol 0x%08x of user %0d (block %0d, index %0d) was not expected",
                       word, user, word[31:25], word[20:16]));
        return;
      end
      repeat (skip) drop_user_block(user);
    end

    head = expected[user][0];
    if (word[31:16] !== head[31:16]) begin
      fail($sformatf("user %0d sent block %0d index %0d where block %0d index %0d was due: part of a block is missing",
                     user, word[31:25], word[20:16], head[31:25], head[20:16]));
    end else if (word !== head) begin
      fail($sformatf("symbol of user %0d differs: got 0x%08x, expected 0x%08x (symbols.hex line %0d)",
                     user, word, head, expected_line[user][0]));
    end
    void'(expected[user].pop_front());
    void'(expected_line[user].pop_front());
    block_taken[user]++;

    if (block_taken[user] == block_size[user][0]) begin
      if (after_stall(head[31:25])) late_complete++;
      void'(block_size[user].pop_front());
      block_taken[user] = 0;
    end
  endfunction

  function automatic void drop_user_block(int user);
    logic [31:0] head;
    int          size;

    head = expected[user][0];
    size = block_size[user].pop_front();
    dropped_blocks++;
    drops[user / (USERS / ENGINES)]++;
    $display("block %0d of user %0d dropped, %0d symbols (symbols.hex line %0d)",
             head[31:25], user, size, expected_line[user][0]);
    if (!stall_may_drop(head[31:25]))
      fail($sformatf("block %0d of user %0d is missing, but its pass B lies clear of the stall",
                     head[31:25], user));
    repeat (size) begin
      void'(expected[user].pop_front());
      void'(expected_line[user].pop_front());
    end
  endfunction

  // A block cut short at the end, then every block that never came
  function automatic void close_user_blocks();
    for (int user = 0; user < USERS; user++) begin
      if (block_taken[user] != 0) begin
        fail($sformatf("block %0d of user %0d: %0d of %0d symbols arrived", expected[user][0][31:25], user,
                       block_taken[user], block_size[user][0]));
        repeat (block_size[user][0] - block_taken[user]) begin
          void'(expected[user].pop_front());
          void'(expected_line[user].pop_front());
        end
        void'(block_size[user].pop_front());
        block_taken[user] = 0;
      end
      while (block_size[user].size() != 0) drop_user_block(user);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Register transfers
  // ---------------------------------------------------------------------------

  // Starts at a cfg_clk edge and ends at the edge that sees cfg_ack low again
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata);
    int waited;

    // The workload's period reads share the port with the case's operations
    wait (!bus_busy);
    bus_busy      = 1'b1;
    cfg_we       <= write;
    cfg_addr     <= addr;
    cfg_wdata    <= data;
    cfg_req      <= 1'b1;
    read_pending  = !write;
    waited        = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no acknowledge for the %s of 0x%03x", write ? "write" : "read", addr));
        finish_run();
      end
    end while (!cfg_ack);
    rdata      = cfg_rdata;
    cfg_req   <= 1'b0;
    waited     = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("acknowledge of 0x%03x stays high", addr));
        finish_run();
      end
    end while (cfg_ack);
    read_pending = 1'b0;
    bus_busy     = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    transfer(1'b0, addr, '0, data);
  endtask

  task automatic reg_compare(input logic [11:0] addr, input logic [31:0] value, input string where);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("read of 0x%03x %s: got 0x%08x, expected 0x%08x", addr, where, data, value));
  endtask

  function automatic logic [11:0] engine_addr(int engine, int offset);
    return 12'h400 | 12'(engine << 8) | 12'(offset);
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // A request raised during a long core reset must wait for the reset's end
  task automatic core_reset(int length);
    logic [31:0] data;
    @(posedge clk);
    #(PHASE_SKEW_NS);
    rst_n = 1'b0;
    if (pending_access && length >= PENDING_RESET) begin
      fork
        repeat (length) @(posedge clk);
        begin
          repeat (2) @(posedge cfg_clk);
          $display("register read raised during the core reset");
          request_in_reset = 1'b1;
          reg_read(ADDR_ID, data);
          request_in_reset = 1'b0;
          if (data !== ID_VALUE) fail($sformatf("ID read across a core reset gave 0x%08x", data));
        end
      join_any
      @(posedge clk);
      rst_n <= 1'b1;
      wait fork;
    end else begin
      repeat (length) @(posedge clk);
      rst_n <= 1'b1;
      @(posedge cfg_clk);
      reg_compare(ADDR_ID, ID_VALUE, "in the first cycle after a core reset");
    end
  endtask

  task automatic cfg_reset(int length);
    @(posedge cfg_clk);
    #(PHASE_SKEW_NS);
    cfg_rst_n = 1'b0;
    repeat (length) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    @(posedge cfg_clk);
    reg_compare(ADDR_ID, ID_VALUE, "in the first cycle after a controller reset");
  endtask

  // Both are held for the given count of cfg_clk cycles, the slower clock
  task automatic both_resets(int length);
    @(posedge cfg_clk);
    #(PHASE_SKEW_NS);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (length) @(posedge cfg_clk);
    rst_n     <= 1'b1;
    cfg_rst_n <= 1'b1;
    @(posedge cfg_clk);
    reg_compare(ADDR_ID, ID_VALUE, "in the first cycle after both resets");
  endtask

  // ---------------------------------------------------------------------------
  // Controller reset in every cycle of a transfer
  // ---------------------------------------------------------------------------

  // One transfer runs until the controller reset cuts it at cycle offset
  task automatic cut_transfer(int kind, int offset, logic [31:0] solve_value);
    logic        write;
    logic [11:0] addr;
    logic [31:0] value;
    int          phase;

    write = (kind == 2);
    addr  = (kind == 0) ? ADDR_ID : ADDR_SOLVE;
    value = (kind == 0) ? ID_VALUE : solve_value;
    cfg_we    <= write;
    cfg_addr  <= addr;
    cfg_wdata <= solve_value;
    cfg_req   <= 1'b1;
    read_pending = !write;
    phase = 0;
    for (int step = 0; step < offset && phase < 2; step++) begin
      @(posedge cfg_clk);
      if (phase == 0 && cfg_ack) begin
        if (!write && cfg_rdata !== value)
          fail($sformatf("read of 0x%03x before a controller reset at offset %0d: got 0x%08x, expected 0x%08x",
                         addr, offset, cfg_rdata, value));
        cfg_req <= 1'b0;
        phase = 1;
      end else if (phase == 1 && !cfg_ack) begin
        phase = 2;
      end
    end
    case (phase)
      0:       $display("controller reset at offset %0d, request pending", offset);
      1:       $display("controller reset at offset %0d, acknowledged", offset);
      default: $display("controller reset at offset %0d, transfer complete", offset);
    endcase
    #(PHASE_SKEW_NS);
    cfg_rst_n    = 1'b0;
    cfg_req      = 1'b0;
    read_pending = 1'b0;
    repeat (MIN_RESET) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    @(posedge cfg_clk);
  endtask

  task automatic cut_sweep_run();
    logic [31:0] solve_value;
    longint      start;
    int          span;

    @(posedge cfg_clk);
    start = cycle;
    reg_read(ADDR_SOLVE, solve_value);
    span = int'((cycle - start) * clk_period_ns / CFG_PERIOD_NS) + 2;
    $display("controller reset sweep over %0d cycle offsets", span + 1);
    for (int offset = 0; offset <= span; offset++) cut_transfer(offset % 3, offset, solve_value);
    reg_compare(ADDR_SOLVE, solve_value, "after the controller reset sweep");
    reg_compare(ADDR_ID, ID_VALUE, "after the controller reset sweep");
  endtask

  // ---------------------------------------------------------------------------
  // Register operations
  // ---------------------------------------------------------------------------

  task automatic run_operations();
    logic [71:0] op;
    int          start_line;
    int          kind;
    wait (resets_done);
    @(posedge cfg_clk);
    reg_compare(ADDR_ID, ID_VALUE, "after the first reset");
    for (int line = 0; line < reg_count; line++) begin
      op         = regs[line];
      start_line = op[71:48];
      kind       = op[47:44];
      wait (lines_sent > start_line || all_sent);
      @(posedge cfg_clk);
      if (kind >= OP_CORE_RESET)
        $display("reset operation %0d for %0d cycles after sample line %0d", kind, op[31:0], start_line);
      case (kind)
        OP_WRITE:       reg_write(op[43:32], op[31:0]);
        OP_READ:        reg_compare(op[43:32], op[31:0], $sformatf("(regs.hex line %0d)", line));
        OP_CORE_RESET:  core_reset(op[31:0]);
        OP_CFG_RESET: begin
          cfg_reset(op[31:0]);
          if (cut_sweep) cut_sweep_run();
        end
        OP_BOTH_RESETS: both_resets(op[31:0]);
        default:        fail($sformatf("regs.hex line %0d has an unknown operation %0d", line, kind));
      endcase
    end
    ops_done = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // End of the run
  // ---------------------------------------------------------------------------

  task automatic end_of_run();
    logic [31:0] status;
    logic [31:0] period;
    logic [31:0] last;
    logic [31:0] latency;
    logic [31:0] drop_count;
    int          most;
    int          least;
    wait (all_sent);
    repeat (tail_cycles) @(posedge clk);
    wait (ops_done);
    wait (flags_checked || !drop_run);
    wait (due_checked || due_period < 0);
    wait (periods_checked || !figures);
    @(posedge cfg_clk);

    if (drop_run) begin
      close_user_blocks();
      $display("%0d user blocks dropped, %0d of %0d after the stall complete", dropped_blocks,
               late_complete, late_blocks);
      if (dropped_blocks == 0) fail("no user block was dropped during a stall beyond the stated limit");
      if (late_complete != late_blocks)
        fail($sformatf("only %0d of %0d user blocks after the stall arrived complete", late_complete, late_blocks));
    end

    // No sample lost, no late period
    reg_read(ADDR_STATUS, status);
    $display("STATUS 0x%08x", status);
    if (status[3] !== 1'b0) fail("STATUS.fifo_overflow is set: a sample was lost");
    if (!late_run && status[2] !== 1'b0) fail("STATUS.overrun is set: a period started late");
    if (overload) $display("%0d symbols printed for the replay, none compared", overload_symbols);
    if (late_run && status[2] !== 1'b1) fail("STATUS.overrun is clear in an overload run");

    reg_read(ADDR_DROPS, drop_count);
    $display("PERIOD_DROPS %0d", drop_count);
    if (!late_run && drop_count !== 32'h0)
      fail($sformatf("PERIOD_DROPS is %0d: a period was dropped", drop_count));
    if (drops_expected >= 0 && drop_count !== 32'(drops_expected))
      fail($sformatf("PERIOD_DROPS is %0d, where the case's drops are %0d", drop_count, drops_expected));

    // Faster samples lengthen the period, so an overload run is held only to the block time
    reg_read(ADDR_PERIOD, period);
    if (late_run && period[13:0] > PERIOD_LIMIT)
      fail($sformatf("PERIOD_MAX is %0d, above the block time of %0d cycles", period[13:0], PERIOD_LIMIT));
    else if (!late_run && period_bound != 0 && period[13:0] > period_bound)
      fail($sformatf("PERIOD_MAX is %0d, above the bound of %0d", period[13:0], period_bound));
    if (drop_run && period[13:0] > PERIOD_LIMIT)
      fail($sformatf("PERIOD_MAX is %0d: the passes waited for the receiver", period[13:0]));

    check_drop_flags();

    if (figures) begin
      reg_read(ADDR_LAST, last);
      check_period_max(period, last, "at the end");
      most  = 0;
      least = 15;
      for (int engine = 0; engine < ENGINES; engine++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          reg_read(engine_addr(engine, LOCAL_LATENCY + bank), latency);
          if (latency[11:8] > most)  most  = latency[11:8];
          if (latency[3:0]  < least) least = latency[3:0];
          if (latency[3:0] != BANK_LATENCY || latency[11:8] != BANK_LATENCY)
            fail($sformatf("LATENCY_%0d of engine %0d is 0x%03x, not %0d cycles", bank, engine,
                           latency[11:0], BANK_LATENCY));
        end
      end
      $display("FIGURE block_cycles %0d", period[13:0]);
      $display("FIGURE bank_latency_cycles %0d", most);
      $display("FIGURE bank_latency_spread_cycles %0d", most - least);
    end

    for (int user = 0; user < USERS; user++) begin
      if (!drop_run && !overload && expected[user].size() != 0)
        fail($sformatf("user %0d: %0d expected symbol(s) never came, first 0x%08x (symbols.hex line %0d)",
                       user, expected[user].size(), expected[user][0], expected_line[user][0]));
    end
    if (ready_mode == 2 && !drop_run && robin_words < ROBIN_WORDS)
      fail($sformatf("only %0d words came after the stall, too few to judge the round robin", robin_words));
    $display("%0d symbols checked in %0d cycles", symbols_seen, cycle);

    if (reset_phase) reset_phase_trials();
    if (core_cut_count > 0) core_cuts();
    if (cfg_cut_count > 0) cfg_cuts();
    if (symbol_cuts > 0) symbol_cut_trials();
    if (figures) register_sweep();
    finish_run();
  endtask

  // No engine may flag a drop before the stall begins
  task automatic drop_flags_at_stall();
    logic [31:0] status;
    wait (ops_done && lines_sent > stall_line);
    @(posedge cfg_clk);
    for (int engine = 0; engine < ENGINES; engine++) begin
      reg_read(engine_addr(engine, LOCAL_STATUS), status);
      if (status[1] !== 1'b0)
        fail($sformatf("STATUS.symbol_drop of engine %0d is set before the stall", engine));
    end
    drop_flags_at_periods();
    flags_checked = 1'b1;
  endtask

  // STATUS.symbol_drop is set exactly in the engines that dropped a block
  task automatic check_drop_flags();
    logic [31:0] status;
    logic [11:0] addr;

    for (int engine = 0; engine < ENGINES; engine++) begin
      addr = engine_addr(engine, LOCAL_STATUS);
      reg_read(addr, status);
      $display("engine %0d STATUS 0x%08x, %0d user blocks dropped", engine, status, drops[engine]);
      if (status[1] !== (drops[engine] != 0)) begin
        fail($sformatf("STATUS.symbol_drop of engine %0d is %b after %0d dropped user blocks",
                       engine, status[1], drops[engine]));
      end else if (status[1]) begin
        reg_write(addr, 32'h0);
        reg_read(addr, status);
        if (status[1] !== 1'b1) fail($sformatf("STATUS.symbol_drop of engine %0d cleared by writing 0", engine));
        reg_write(addr, 32'h2);
        reg_read(addr, status);
        if (status[1] !== 1'b0) fail($sformatf("STATUS.symbol_drop of engine %0d stays set after writing 1", engine));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register map after the traffic
  // ---------------------------------------------------------------------------

  // Local addresses of the shadow registers
  function automatic int shadow_offset(int n);
    return (n < FINGERS) ? n : LOCAL_USER + n - FINGERS;
  endfunction

  function automatic logic [31:0] shadow_fields(int offset);
    if (offset < FINGERS) return 32'h0000_83FF;
    case ((offset - LOCAL_USER) % 4)
      0:       return 32'h8000_FFF7;
      1:       return 32'h00FF_FFFF;
      2:       return 32'h03FF_03FF;
      default: return 32'h0000_0FFF;
    endcase
  endfunction

  // A value of its own for every register, inverted in the second round
  function automatic logic [31:0] shadow_pattern(int engine, int offset, int round);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (32'(engine) * 256 + 32'(offset) + 1);
    return round == 0 ? value : ~value;
  endfunction

  // Every shadow register takes its own value and reads it back within its
  // fields, in two rounds of opposite bits, with all other registers written
  // in between. No commit follows, so the block's configuration stays as it
  // was. A core reset must then bring every register to its reset value.
  task automatic register_sweep();
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] expect_value;
    int          shadows;

    shadows = FINGERS + 4 * LOCAL_USERS;
    for (int round = 0; round < 2; round++) begin
      for (int engine = 0; engine < ENGINES; engine++)
        for (int n = 0; n < shadows; n++)
          reg_write(engine_addr(engine, shadow_offset(n)), shadow_pattern(engine, shadow_offset(n), round));
      for (int engine = 0; engine < ENGINES; engine++) begin
        for (int n = 0; n < shadows; n++) begin
          addr         = engine_addr(engine, shadow_offset(n));
          expect_value = shadow_pattern(engine, shadow_offset(n), round) & shadow_fields(shadow_offset(n));
          reg_read(addr, data);
          if (data !== expect_value)
            fail($sformatf("register 0x%03x reads 0x%08x after the sweep wrote 0x%08x, expected 0x%08x",
                           addr, data, shadow_pattern(engine, shadow_offset(n), round), expect_value));
        end
      end
    end
    reg_write(ADDR_SOLVE, ~SOLVE_RESET);
    reg_compare(ADDR_SOLVE, ~SOLVE_RESET & SOLVE_FIELDS, "after the sweep");

    @(posedge clk);
    #(PHASE_SKEW_NS);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge cfg_clk);
    $display("register sweep of %0d shadow registers an engine done, core reset", shadows);

    reg_compare(ADDR_ID, ID_VALUE, "after the closing core reset");
    reg_compare(ADDR_SOLVE, SOLVE_RESET, "after the closing core reset");
    reg_compare(ADDR_BLOCK, 32'h0, "after the closing core reset");
    reg_compare(ADDR_STATUS, 32'h0, "after the closing core reset");
    reg_compare(ADDR_PERIOD, 32'h0, "after the closing core reset");
    reg_compare(ADDR_LAST, 32'h0, "after the closing core reset");
    reg_compare(ADDR_DROPS, 32'h0, "after the closing core reset");
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int n = 0; n < shadows; n++)
        reg_compare(engine_addr(engine, shadow_offset(n)), 32'h0, "after the closing core reset");
      reg_compare(engine_addr(engine, LOCAL_STATUS), 32'h0, "after the closing core reset");
      for (int bank = 0; bank < BANKS; bank++)
        reg_compare(engine_addr(engine, LOCAL_LATENCY + bank), LATENCY_RESET, "after the closing core reset");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Drop flags around each period start
  // ---------------------------------------------------------------------------

  // A block is dropped only as its stage 2 starts in pass B, so no engine's
  // STATUS.symbol_drop may rise between the idle gap before a period and the
  // first cycles of its pass A. Pass A takes over 2,500 cycles with blocks
  // valid, so reads that end within FLAG_LIMIT lines of the start are clear
  // of pass B.
  task automatic drop_flags_at_periods();
    logic [31:0] status;
    logic [3:0]  was_set;
    int          start;

    for (int block = 0; period_line(block) <= stall_end_line + BLOCK_LINES; block++) begin
      start = period_line(block);
      if (start - FLAG_LEAD <= lines_sent) continue;
      if (start + FLAG_LIMIT >= sample_count) break;

      wait (lines_sent > start - FLAG_LEAD);
      @(posedge cfg_clk);
      for (int engine = 0; engine < ENGINES; engine++) begin
        reg_read(engine_addr(engine, LOCAL_STATUS), status);
        was_set[engine] = status[1];
      end
      if (lines_sent > start)
        fail($sformatf("the drop flag reads before period %0d ended at sample line %0d, after it started",
                       block + 1, lines_sent));

      wait (lines_sent > start + FLAG_LAG);
      @(posedge cfg_clk);
      for (int engine = 0; engine < ENGINES; engine++) begin
        reg_read(engine_addr(engine, LOCAL_STATUS), status);
        if (status[1] && !was_set[engine])
          fail($sformatf("STATUS.symbol_drop of engine %0d rose in pass A of period %0d, where no block is dropped",
                         engine, block + 1));
      end
      if (lines_sent > start + FLAG_LIMIT)
        fail($sformatf("the drop flag reads in pass A of period %0d ended at sample line %0d, too late to judge",
                       block + 1, lines_sent));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Period due times
  // ---------------------------------------------------------------------------

  // Period K+1 is made due DUE_MARGIN cycles after pass B of period K should
  // end, and period K+3 as many cycles before that of period K+2, each judged
  // by the length of the period before. STATUS.overrun must agree with
  // PERIOD_LAST, which gives the end of pass B. PERIOD_MAX is held to the
  // overrun too, so that it is judged by the bench's own due time.
  task automatic due_time_check();
    logic [31:0] last;
    logic [31:0] most;
    logic [31:0] status;
    int          first_line;
    int          period;
    int          margin;

    first_line = -1;
    for (int line = 0; line < sample_count && first_line < 0; line++)
      if (samples[line][64]) first_line = line;
    foreach (due_line[i])
      due_line[i] = first_line + BLOCK_LINES * (due_period + 2 * i + 1) + PERIOD_LINE;
    for (int line = 0; line < reg_count; line++)
      if (regs[line][47:44] >= OP_CORE_RESET) first_line = -1;
    if (first_line < 0 || due_period < 2 || due_line[1] + BLOCK_LINES + 2 * DUE_READ > sample_count) begin
      fail($sformatf("periods %0d and %0d can't be given due times: the case needs a strobe, no resets and more samples",
                     due_period + 1, due_period + 3));
      due_period  = -1;
      due_checked = 1'b1;
      return;
    end

    foreach (due_line[i]) begin
      period = due_period + 2 * i;
      wait (lines_sent > due_line[i] - DUE_READ);
      if (!ops_done) fail($sformatf("the register operations are still running at sample line %0d", lines_sent));
      wait (ops_done);
      @(posedge cfg_clk);
      reg_read(ADDR_STATUS, status);
      if (status[2] !== 1'b0) fail($sformatf("STATUS.overrun is set before period %0d", period));
      reg_read(ADDR_LAST, last);
      due_span[i] = last[13:0] + (i == 0 ? DUE_MARGIN : -DUE_MARGIN);
      $display("period %0d took %0d cycles: period %0d falls due %0d cycles after period %0d starts",
               period - 1, last[13:0], period + 1, due_span[i], period);

      wait (lines_sent > due_line[i] + BLOCK_LINES + DUE_READ);
      @(posedge cfg_clk);
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_LAST, last);
      reg_read(ADDR_PERIOD, most);
      margin = last[13:0] - due_span[i];
      $display("period %0d took %0d cycles, STATUS.overrun %0b, PERIOD_MAX %0d", period, last[13:0], status[2],
               most[13:0]);
      if (margin >= -DUE_BAND && margin <= DUE_BAND)
        fail($sformatf("period %0d took %0d cycles, too close to the due time to judge STATUS.overrun",
                       period, last[13:0]));
      else if ((margin > 0) !== status[2])
        fail($sformatf("STATUS.overrun is %0b, but period %0d fell due %0d cycles after period %0d started, which took %0d",
                       status[2], period + 1, due_span[i], period, last[13:0]));
      if (status[2] && most[13:0] <= due_span[i] + DUE_BAND)
        fail($sformatf("PERIOD_MAX is %0d, but STATUS.overrun shows that period %0d took more than the %0d cycles to its due time",
                       most[13:0], period, due_span[i]));
      else if (most[13:0] < last[13:0])
        fail($sformatf("PERIOD_MAX is %0d, below PERIOD_LAST %0d of period %0d", most[13:0], last[13:0], period));
      if (status[2]) begin
        reg_write(ADDR_STATUS, 32'h4);
        reg_read(ADDR_STATUS, status);
        if (status[2] !== 1'b0) fail("STATUS.overrun stays set after writing 1");
      end
    end
    due_checked = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Period lengths
  // ---------------------------------------------------------------------------

  // PERIOD_LAST is read in the idle gap before each period of the workload,
  // when it gives the period before, so every period since the reset is read
  // once, and both registers read 0 before period 0. No period can have taken
  // more cycles than passed between its start and that read, nor fewer than
  // its despreads of F x 256 cycles each, one in period 0 and two after it.
  task automatic period_lengths();
    logic [31:0] last;
    logic [31:0] most;
    int          first_line;
    int          start;
    longint      started;
    longint      elapsed;
    int          shortest;

    first_line = -1;
    for (int line = 0; line < sample_count && first_line < 0; line++)
      if (samples[line][64]) first_line = line;
    for (int line = 0; line < reg_count; line++)
      if (regs[line][47:44] >= OP_CORE_RESET) first_line = -1;
    if (first_line < 0) begin
      fail("period lengths can't be read: the case needs a strobe and no resets");
      periods_checked = 1'b1;
      return;
    end

    // Period m starts after half-chip 256 of block m+1
    started = -1;
    for (int period = 0; ; period++) begin
      start = first_line + BLOCK_LINES * (period + 1) + PERIOD_LINE;
      if (start >= sample_count) break;

      wait (lines_sent > start - FLAG_LEAD);
      @(posedge cfg_clk);
      elapsed  = cycle - started;
      shortest = (period == 1) ? PASS_CYCLES : 2 * PASS_CYCLES;
      reg_read(ADDR_LAST, last);
      reg_read(ADDR_PERIOD, most);
      if (lines_sent > start)
        fail($sformatf("the period reads before period %0d ended at sample line %0d, after it started",
                       period, lines_sent));
      if (period == 0 && last !== 32'h0)
        fail($sformatf("PERIOD_LAST is %0d before period 0, which is the first to run", last[13:0]));
      else if (period > 0 && (last[13:0] < shortest || last[13:0] > elapsed))
        fail($sformatf("PERIOD_LAST is %0d before period %0d, but period %0d started %0d cycles earlier and takes at least %0d",
                       last[13:0], period, period - 1, elapsed, shortest));
      check_period_max(most, last, $sformatf("before period %0d", period));

      wait (lines_sent > start);
      started = cycle;
    end
    periods_checked = 1'b1;
  endtask

  // PERIOD_MAX must be the longest of every PERIOD_LAST read so far
  function automatic void check_period_max(logic [31:0] most, logic [31:0] last, string where);
    periods_read++;
    if (last[13:0] > longest_period) longest_period = last[13:0];
    $display("PERIOD_LAST %0d, PERIOD_MAX %0d %s", last[13:0], most[13:0], where);
    if (most[13:0] != longest_period)
      fail($sformatf("PERIOD_MAX is %0d %s, but the longest of %0d PERIOD_LAST reads is %0d",
                     most[13:0], where, periods_read, longest_period));
  endfunction

  // ---------------------------------------------------------------------------
  // Reset phase
  // ---------------------------------------------------------------------------

  localparam int RESET_CORE = 0;
  localparam int RESET_CFG  = 1;
  localparam int RESET_BOTH = 2;

  // One register of each kind a trial, the engine, finger and bank moving
  // with the trial
  function automatic logic [11:0] phase_addr(int kind, int trial);
    int engine;
    engine = trial % ENGINES;
    case (kind)
      0:       return ADDR_ID;
      1:       return ADDR_SOLVE;
      2:       return (trial % 3 == 0) ? ADDR_BLOCK : (trial % 3 == 1) ? ADDR_PERIOD : ADDR_LAST;
      3:       return ADDR_STATUS;
      4:       return engine_addr(engine, shadow_offset(trial % (FINGERS + 4 * LOCAL_USERS)));
      5:       return engine_addr(engine, LOCAL_STATUS);
      6:       return engine_addr(engine, LOCAL_LATENCY + trial % BANKS);
      default: return ADDR_DROPS;
    endcase
  endfunction

  function automatic logic [31:0] phase_reset_value(int kind);
    case (kind)
      0:       return ID_VALUE;
      1:       return SOLVE_RESET;
      6:       return LATENCY_RESET;
      default: return 32'h0;
    endcase
  endfunction

  function automatic string reset_label(int reset_kind);
    case (reset_kind)
      RESET_CORE: return "core reset";
      RESET_CFG:  return "controller reset";
      default:    return "both resets";
    endcase
  endfunction

  // Earliest cfg_clk edge at which cfg_ack may rise, counted from the
  // release: the port takes the request, the core serves it once it has
  // left reset, and the acknowledge crosses back
  task automatic predict_ack(bit held, bit engine_reg, output realtime when);
    fork
      begin
        if (phase_core) repeat (CORE_RELEASE) @(posedge clk);
      end
      begin
        if (phase_cfg) repeat (PORT_SETTLE) @(posedge cfg_clk);
        else if (!held) repeat (2) @(posedge cfg_clk);
      end
    join
    #(EDGE_STEP_NS);
    repeat (engine_reg ? ENGINE_SERVE : TOP_SERVE) @(posedge clk);
    #(EDGE_STEP_NS);
    repeat (ACK_RETURN) @(posedge cfg_clk);
    when = $realtime;
  endtask

  task automatic raise_read(logic [11:0] addr);
    cfg_we       = 1'b0;
    cfg_addr     = addr;
    cfg_wdata    = '0;
    cfg_req      = 1'b1;
    read_pending = 1'b1;
  endtask

  // One reset with a read held through it, or raised in the first cfg_clk
  // cycle after it. Every output is checked in each cycle until the read
  // is acknowledged.
  task automatic reset_trial(int reset_kind, int kind, bit held, int trial);
    logic [11:0] addr;
    logic [31:0] previous;
    logic [31:0] expect_value;
    logic [31:0] data;
    realtime     earliest;
    realtime     latest;
    int          length;
    int          waited;
    bit          engine_reg;
    string       what;

    addr       = phase_addr(kind, trial);
    engine_reg = (addr[11:10] == 2'd1);
    what       = $sformatf("read of 0x%03x %s %s", addr, held ? "held through" : "raised after",
                           reset_label(reset_kind));

    // A value that differs from the reset value where the register is writable
    if (kind == 1) reg_write(addr, shadow_pattern(trial, 1, 0) & SOLVE_FIELDS);
    if (kind == 4) reg_write(addr, shadow_pattern(trial % ENGINES, addr[7:0], trial % 2));
    reg_read(addr, previous);
    expect_value = (reset_kind == RESET_CFG) ? previous : phase_reset_value(kind);

    wait (!bus_busy);
    bus_busy    = 1'b1;
    length      = min_reset ? MIN_RESET : RESET_CYCLES + trial % 5;
    phase_core  = (reset_kind != RESET_CFG);
    phase_cfg   = (reset_kind != RESET_CORE);
    phase_rdata = cfg_rdata;
    phase_acked = 1'b0;

    if (reset_kind == RESET_CORE) @(posedge clk);
    else                          @(posedge cfg_clk);
    #(PHASE_SKEW_NS);
    if (phase_core) rst_n = 1'b0;
    if (phase_cfg)  cfg_rst_n = 1'b0;
    phase_watch = 1'b1;

    fork
      begin
        if (held) begin
          @(posedge cfg_clk);
          #(PHASE_SKEW_NS);
          raise_read(addr);
        end
      end
      begin
        repeat (length) begin
          if (reset_kind == RESET_CORE) @(posedge clk);
          else                          @(posedge cfg_clk);
        end
        #(PHASE_SKEW_NS);
      end
    join
    if (phase_core) rst_n = 1'b1;
    if (phase_cfg)  cfg_rst_n = 1'b1;

    fork
      predict_ack(held, engine_reg, earliest);
      begin
        if (!held) begin
          @(posedge cfg_clk);
          #(PHASE_SKEW_NS);
          raise_read(addr);
        end
        waited = 0;
        do begin
          @(posedge cfg_clk);
          waited++;
          if (waited > ACK_TIMEOUT) begin
            fail($sformatf("no acknowledge for the %s", what));
            finish_run();
          end
        end while (!cfg_ack);
      end
    join
    data         = cfg_rdata;
    cfg_req     <= 1'b0;
    phase_watch <= 1'b0;

    latest = earliest + 2.0 * CFG_PERIOD_NS;
    if (ack_rise_time < earliest - 0.001)
      fail($sformatf("cfg_ack for the %s rose %.3f ns before its earliest cfg_clk edge", what,
                     earliest - ack_rise_time));
    else if (ack_rise_time > latest + 0.001)
      fail($sformatf("cfg_ack for the %s rose %.3f ns after its earliest cfg_clk edge, more than two cycles",
                     what, ack_rise_time - earliest));
    if (data !== expect_value)
      fail($sformatf("%s: got 0x%08x, expected 0x%08x", what, data, expect_value));

    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("acknowledge of the %s stays high", what));
        finish_run();
      end
    end while (cfg_ack);
    read_pending = 1'b0;
    bus_busy     = 1'b0;
    phase_trials++;
  endtask

  // Each reset alone and both together, at the run's reset length, with a
  // read of each register kind held through the reset and another raised in
  // the first cycle after it. The trials of PERIOD_DROPS follow the others,
  // so that these keep their order and timing.
  task automatic reset_phase_trials();
    int trial;
    trial = 0;
    for (int reset_kind = RESET_CORE; reset_kind <= RESET_BOTH; reset_kind++)
      for (int kind = 0; kind < REG_KINDS; kind++)
        for (int held = 1; held >= 0; held--) begin
          reset_trial(reset_kind, kind, held, trial);
          trial++;
        end
    for (int reset_kind = RESET_CORE; reset_kind <= RESET_BOTH; reset_kind++)
      for (int held = 1; held >= 0; held--) begin
        reset_trial(reset_kind, KIND_DROPS, held, trial);
        trial++;
      end
    $display("reset phase: %0d trials of each reset alone and both together", phase_trials);
  endtask

  always @(posedge cfg_ack) begin
    ack_rise_time = $realtime;
    phase_acked   = 1'b1;
  end

  // The read word holds through a core reset alone
  always @(posedge cfg_clk) begin
    if (phase_watch && !phase_acked && !phase_cfg && cfg_rdata !== phase_rdata)
      fail($sformatf("cfg_rdata changed from 0x%08x to 0x%08x in a core reset", phase_rdata, cfg_rdata));
  end

  // ---------------------------------------------------------------------------
  // Reset cuts
  // ---------------------------------------------------------------------------

  // Draws of the cut trials come from their own seeded generator, so that the
  // bench's other random stimulus stays as it was
  function automatic int cut_random(int range);
    cut_state ^= cut_state << 13;
    cut_state ^= cut_state >> 17;
    cut_state ^= cut_state << 5;
    return int'(cut_state % 32'(range));
  endfunction

  // One phase in each of count equal parts of the cycle, in shuffled order,
  // the last part's within PIN_WINDOW_NS of the next edge. Each is an odd
  // number of picoseconds after the edge, so that no edge of either clock
  // meets the fall.
  task automatic cut_phases(int count, int period_ps, output int phases[$]);
    int order[$];
    int other;
    int swap;
    int low;
    int high;
    int pick;

    phases.delete();
    for (int part = 0; part < count; part++) order.push_back(part);
    for (int n = count - 1; n > 0; n--) begin
      other        = cut_random(n + 1);
      swap         = order[n];
      order[n]     = order[other];
      order[other] = swap;
    end
    foreach (order[n]) begin
      low  = order[n] * period_ps / count;
      high = (order[n] + 1) * period_ps / count - 1;
      if (order[n] == count - 1 && low < period_ps - int'(PIN_WINDOW_NS * 1000.0))
        low = period_ps - int'(PIN_WINDOW_NS * 1000.0);
      if (low < 1) low = 1;
      pick = low + cut_random(high - low + 1);
      if (pick % 2 == 0) pick = (pick < high) ? pick + 1 : pick - 1;
      phases.push_back(pick);
    end
  endtask

  function automatic string cut_label(int kind);
    case (kind)
      0:       return "read of ID";
      1:       return "read of SOLVE";
      2:       return "write of SOLVE";
      3:       return "read of a finger register";
      default: return "write of a finger register";
    endcase
  endfunction

  // Kinds 1 to 4 first give their register a value of the trial's own, which
  // kinds 2 and 4 then overwrite with its inverse. The read leaves the value
  // in cfg_rdata, so that a clear of the read word shows.
  task automatic cut_setup(int kind, int trial, output logic [11:0] addr, output logic write,
                           output logic [31:0] data, output logic [31:0] value,
                           output logic [31:0] fresh, output logic [31:0] reset_value);
    logic [31:0] fields;
    logic [31:0] pattern;

    write       = (kind == 2 || kind == 4);
    addr        = (kind == 0) ? ADDR_ID : (kind <= 2) ? ADDR_SOLVE : engine_addr(trial % ENGINES, trial % FINGERS);
    fields      = (kind == 0) ? 32'hFFFF_FFFF : (kind <= 2) ? SOLVE_FIELDS : shadow_fields(trial % FINGERS);
    reset_value = (kind == 0) ? ID_VALUE : (kind <= 2) ? SOLVE_RESET : 32'h0;
    pattern     = shadow_pattern(trial % ENGINES, 32 + trial, trial % 2);
    data        = write ? ~pattern : pattern;
    fresh       = data & fields;
    if (kind != 0) reg_write(addr, pattern);
    reg_read(addr, value);
  endtask

  // A core reset falls at the trial's phase of the clk cycle, the trial's
  // number of clk edges into a transfer, and the controller carries the
  // handshake on. A read returns the value before the reset or the reset
  // value, and a write leaves the one or the other.
  task automatic core_cut(int trial, int phase_ps);
    logic [11:0] addr;
    logic        write;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] fresh;
    logic [31:0] reset_value;
    logic [31:0] rdata;
    logic [31:0] back;
    int          kind;
    int          offset;
    string       outcome;

    kind   = (trial + trial / CORE_CUT_SPAN) % CUT_KINDS;
    offset = trial % CORE_CUT_SPAN;
    cut_setup(kind, trial, addr, write, data, value, fresh, reset_value);
    @(posedge cfg_clk);
    fork
      transfer(write, addr, data, rdata);
      begin
        repeat (offset) @(posedge clk);
        #(phase_ps * 0.001);
        rst_n = 1'b0;
        repeat (CUT_RESET) @(posedge clk);
        #(PHASE_SKEW_NS);
        rst_n = 1'b1;
      end
    join

    if (write) begin
      reg_read(addr, back);
      outcome = $sformatf("register 0x%08x", back);
      if (back !== reset_value && back !== fresh)
        fail($sformatf("core cut %0d: %s of 0x%08x to 0x%03x left 0x%08x, expected 0x%08x or its reset value 0x%08x",
                       trial, cut_label(kind), data, addr, back, fresh, reset_value));
    end else begin
      outcome = $sformatf("read 0x%08x", rdata);
      if (rdata !== value && rdata !== reset_value)
        fail($sformatf("core cut %0d: %s at 0x%03x returned 0x%08x, expected 0x%08x or its reset value 0x%08x",
                       trial, cut_label(kind), addr, rdata, value, reset_value));
    end
    $display("%s, %s", $sformatf("core cut %0d: %s at 0x%03x, rst_n fell %0d clk edges in, %.3f ns after the edge",
                                 trial, cut_label(kind), addr, offset, phase_ps * 0.001),
             $sformatf("cleared after clk edge %0d, cfg_ack rose after cfg_clk edge %0d and was last high after edge %0d, %s",
                       core_cleared, ack_rise_edge, ack_last_edge, outcome));
  endtask

  task automatic core_cuts();
    int phases[$];
    int latest;
    int rise;
    latest = -1;
    rise   = -1;
    cut_phases(core_cut_count, int'(clk_period_ns * 1000.0 + 0.5), phases);
    foreach (phases[trial]) begin
      core_cut(trial, phases[trial]);
      if (ack_last_edge > latest) latest = ack_last_edge;
      if (ack_rise_edge > rise) rise = ack_rise_edge;
    end
    $display("core cuts: %0d trials, cfg_ack rose at the latest after cfg_clk edge %0d of a core reset and was 0 from edge %0d",
             core_cut_count, rise, latest + 1);
  endtask

  // A controller reset falls at the trial's phase of the cfg_clk cycle, a
  // random number of cfg_clk edges into a transfer, and the controller drops
  // the request with it. An acknowledge already returning may still come at
  // edge 1 or 2 of the reset and must then carry the whole read word.
  task automatic cfg_cut(int trial, int phase_ps);
    logic [11:0] addr;
    logic        write;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] fresh;
    logic [31:0] reset_value;
    logic [31:0] back;
    int          kind;
    int          offset;
    int          length;
    int          stage;
    int          late;

    kind   = trial % CUT_KINDS;
    cut_setup(kind, trial, addr, write, data, value, fresh, reset_value);
    offset = cut_random(CFG_CUT_SPAN);
    length = MIN_RESET + trial % 5;

    wait (!bus_busy);
    bus_busy = 1'b1;
    @(posedge cfg_clk);
    cfg_we       <= write;
    cfg_addr     <= addr;
    cfg_wdata    <= data;
    cfg_req      <= 1'b1;
    read_pending  = !write;
    stage         = 0;
    for (int step = 0; step < offset; step++) begin
      @(posedge cfg_clk);
      if (stage == 0 && cfg_ack) begin
        if (!write && cfg_rdata !== value)
          fail($sformatf("cfg cut %0d: %s at 0x%03x returned 0x%08x, expected 0x%08x", trial, cut_label(kind), addr,
                         cfg_rdata, value));
        cfg_req <= 1'b0;
        stage = 1;
      end else if (stage == 1 && !cfg_ack) begin
        stage = 2;
      end
    end

    #(phase_ps * 0.001);
    cfg_rst_n    = 1'b0;
    cfg_req      = 1'b0;
    read_pending = 1'b0;
    late         = 0;
    for (int edge_count = 1; edge_count <= length; edge_count++) begin
      @(posedge cfg_clk);
      if (stage == 0 && cfg_ack === 1'b1) begin
        late = edge_count;
        stage = 1;
        if (!write && cfg_rdata !== value)
          fail($sformatf("cfg cut %0d: %s at 0x%03x acknowledged at cfg_clk edge %0d of the reset with 0x%08x, expected 0x%08x",
                         trial, cut_label(kind), addr, edge_count, cfg_rdata, value));
      end
    end
    #(PHASE_SKEW_NS);
    cfg_rst_n = 1'b1;
    bus_busy  = 1'b0;

    reg_read(addr, back);
    if (back !== value && !(write && back === fresh))
      fail($sformatf("cfg cut %0d: 0x%03x reads 0x%08x after a %s cut by a controller reset, expected 0x%08x%s",
                     trial, addr, back, cut_label(kind), value, write ? $sformatf(" or 0x%08x", fresh) : ""));
    $display("%s, %s, %s", $sformatf("cfg cut %0d: %s at 0x%03x, cfg_rst_n fell %0d cfg_clk edges in, %.3f ns after the edge",
                                     trial, cut_label(kind), addr, offset, phase_ps * 0.001),
             stage == 2 ? "complete" : late != 0 ? $sformatf("acknowledged at edge %0d of the reset", late) :
             stage == 1 ? "acknowledged" : "pending",
             $sformatf("cleared after cfg_clk edge %0d, register 0x%08x", cfg_cleared, back));
  endtask

  task automatic cfg_cuts();
    int phases[$];
    cut_phases(cfg_cut_count, int'(CFG_PERIOD_NS * 1000.0 + 0.5), phases);
    foreach (phases[trial]) cfg_cut(trial, phases[trial]);
    $display("cfg cuts: %0d trials", cfg_cut_count);
  endtask

  // ---------------------------------------------------------------------------
  // Core resets across symbol words
  // ---------------------------------------------------------------------------

  // After each core reset the case is replayed from its first line, with its
  // register writes up to its own first reset. The next core reset falls
  // within its first symbols, while sym_valid is 1, with sym_ready held at
  // the trial's level. Samples come at the interface's fastest spacing until
  // period 1 falls due, and at CUT_SPACING cycles from there on, so that no
  // period overruns and the symbols are those of the case.
  task automatic replay_samples();
    int first_line;
    int spacing;
    first_line = 0;
    while (first_line < replay_end && !samples[first_line][64]) first_line++;
    repeat (LEAD_CYCLES) @(posedge clk);
    for (int line = 0; line < replay_end && !cut_fired; line++) begin
      smp_valid <= 1'b1;
      smp_block <= samples[line][64];
      smp_data  <= samples[line][63:0];
      @(posedge clk);
      replay_lines = line + 1;
      spacing      = (line < first_line + 2 * BLOCK_LINES + PERIOD_LINE) ? MIN_SPACING : CUT_SPACING;
      for (int gap = 1; gap < spacing && !cut_fired; gap++) begin
        smp_valid <= 1'b0;
        smp_block <= 1'($urandom);
        smp_data  <= {$urandom, $urandom};
        @(posedge clk);
      end
    end
    smp_valid   <= 1'b0;
    replay_done  = 1'b1;
  endtask

  task automatic replay_writes();
    logic [71:0] op;
    for (int line = 0; line < reg_count && regs[line][47:44] < OP_CORE_RESET; line++) begin
      op = regs[line];
      if (op[47:44] != OP_WRITE) continue;
      wait (replay_lines > op[71:48] || replay_done || cut_fired);
      @(posedge cfg_clk);
      if (replay_done || cut_fired) break;
      reg_write(op[43:32], op[31:0]);
    end
    writes_done = 1'b1;
  endtask

  task automatic symbol_cut(int trial, int ready, int phase_ps);
    int          extra;
    logic [31:0] word;

    foreach (cut_index[user]) cut_index[user] = 0;
    cut_moved    = 0;
    cut_fired    = 1'b0;
    replay_done  = 1'b0;
    writes_done  = 1'b0;
    replay_lines = 0;
    cut_ready    = ready;
    cut_replay   = 1'b1;
    extra        = cut_random(CUT_EXTRA);

    @(posedge clk);
    #(PHASE_SKEW_NS);
    rst_n = 1'b1;
    fork
      replay_samples();
      replay_writes();
    join_none

    forever begin
      @(posedge clk);
      #(phase_ps * 0.001);
      if (replay_done) begin
        fail($sformatf("symbol cut %0d: no symbol left the design in %0d replayed sample lines", trial, replay_end));
        finish_run();
      end
      if (sym_valid === 1'b1 && !bus_busy) begin
        if (extra == 0) break;
        extra--;
      end
    end
    word      = sym_data;
    rst_n     = 1'b0;
    cut_fired = 1'b1;
    wait (replay_done && writes_done);
    repeat (RESET_CYCLES + trial % 5) @(posedge clk);
    $display("%s, %s", $sformatf("symbol cut %0d: rst_n fell %.3f ns after a clk edge with sym_ready %0d", trial,
                                 phase_ps * 0.001, cut_ready),
             $sformatf("word 0x%08x on the port, %0d words moved, cleared after clk edge %0d", word, cut_moved,
                       core_cleared));
  endtask

  // Each level of sym_ready takes its own phases across the whole cycle
  task automatic symbol_cut_trials();
    int held[$];
    int moving[$];
    if (symbol_count == 0) begin
      fail("the case holds no symbols for the symbol cuts");
      finish_run();
    end
    cut_phases(symbol_cuts / 2, int'(clk_period_ns * 1000.0 + 0.5), held);
    cut_phases(symbol_cuts - symbol_cuts / 2, int'(clk_period_ns * 1000.0 + 0.5), moving);
    @(posedge clk);
    #(PHASE_SKEW_NS);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    for (int trial = 0; trial < symbol_cuts; trial++) begin
      if (trial % 2 == 0 && held.size() != 0) symbol_cut(trial, 0, held.pop_front());
      else                                    symbol_cut(trial, 1, moving.pop_front());
    end
    @(posedge clk);
    #(PHASE_SKEW_NS);
    rst_n      = 1'b1;
    cut_replay = 1'b0;
    cut_ready  = -1;
    repeat (RESET_CYCLES) @(posedge clk);
    $display("symbol cuts: %0d trials", symbol_cuts);
  endtask

  // Every word offered in a replay must be its user's next symbol of the case
  always @(posedge clk) begin
    int user;
    if (cut_replay && sym_valid === 1'b1) begin
      user = int'(sym_data[24:21]);
      if (cut_index[user] >= first_symbols[user].size()) begin
        fail($sformatf("symbol 0x%08x of user %0d in a replay was not expected", sym_data, user));
      end else if (sym_data !== first_symbols[user][cut_index[user]]) begin
        fail($sformatf("symbol 0x%08x of user %0d in a replay is not a word that the design sent, expected 0x%08x",
                       sym_data, user, first_symbols[user][cut_index[user]]));
      end else if (sym_ready === 1'b1) begin
        cut_index[user]++;
        cut_moved++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port values in a reset
  // ---------------------------------------------------------------------------

  // Edges are counted from the fall at the pin, edge 1 being the first rising
  // edge of the port's own clock after it. The synchronizer takes the
  // assertion at edge 1, so the port registers are 0 from edge 3 until the
  // first word after the reset, and before that hold or move words as in
  // any other cycle. A fall within PIN_WINDOW_NS of edge 1 may be taken at
  // edge 2. The ports change only at their own clock's rising edges.
  always @(posedge clk)     clk_rise_time = $realtime;
  always @(posedge cfg_clk) cfg_rise_time = $realtime;

  initial forever begin
    @(sym_valid or sym_data);
    if (edge_watch && $realtime != clk_rise_time)
      fail($sformatf("sym_valid %b, sym_data 0x%08x changed %.3f ns after a clk edge", sym_valid, sym_data,
                     $realtime - clk_rise_time));
  end

  initial forever begin
    @(cfg_ack or cfg_rdata);
    if (edge_watch && $realtime != cfg_rise_time)
      fail($sformatf("cfg_ack %b, cfg_rdata 0x%08x changed %.3f ns after a cfg_clk edge", cfg_ack, cfg_rdata,
                     $realtime - cfg_rise_time));
  end

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    core_window    = 1'b1;
    core_edge      = 0;
    core_clear     = PORT_CLEAR;
    core_cleared   = -1;
    sym_quiet      = 1'b0;
    core_cfg_edge  = 0;
    ack_last_edge  = -1;
    ack_rise_edge  = -1;
  end

  always @(negedge cfg_rst_n) begin
    cfg_fall_time = $realtime;
    cfg_window    = 1'b1;
    cfg_edge      = 0;
    cfg_clear     = PORT_CLEAR;
    cfg_cleared   = -1;
    cfg_quiet     = 1'b0;
  end

  // Each edge sees the values from after the edge before it
  always @(posedge clk) begin
    if (core_window) begin
      core_edge++;
      if (core_edge == 1 && $realtime - core_fall_time <= PIN_WINDOW_NS) core_clear = PORT_CLEAR + 1;
      if (core_edge > core_clear || (core_edge > PORT_CLEAR && sym_valid === 1'b0 && sym_data === 32'h0)) begin
        if (sym_valid !== 1'b0 || sym_data !== 32'h0)
          fail($sformatf("sym_valid %b, sym_data 0x%08x after clk edge %0d of a core reset, expected 0", sym_valid,
                         sym_data, core_edge - 1));
        core_window  = 1'b0;
        core_cleared = core_edge - 1;
        sym_quiet    = 1'b1;
      end else if (armed && sym_valid_before === 1'b1 && sym_ready_before === 1'b0
                   && (sym_valid !== 1'b1 || sym_data !== sym_data_before)) begin
        fail($sformatf("sym_valid %b, sym_data 0x%08x after clk edge %0d of a core reset, where 0x%08x waited for sym_ready",
                       sym_valid, sym_data, core_edge - 1, sym_data_before));
      end
    end else if (sym_quiet) begin
      if (sym_valid === 1'b1 && rst_n === 1'b0)
        fail("sym_valid rose while rst_n was low");
      else if (sym_valid === 1'b1)
        sym_quiet = 1'b0;
      else if (sym_data !== 32'h0)
        fail($sformatf("sym_data is 0x%08x before the first word after a core reset", sym_data));
    end
    sym_valid_before = sym_valid;
    sym_ready_before = sym_ready;
    sym_data_before  = sym_data;
  end

  always @(posedge cfg_clk) begin
    if (cfg_window) begin
      cfg_edge++;
      if (cfg_edge == 1 && $realtime - cfg_fall_time <= PIN_WINDOW_NS) cfg_clear = PORT_CLEAR + 1;
      if (cfg_edge > cfg_clear || (cfg_edge > PORT_CLEAR && cfg_ack === 1'b0 && cfg_rdata === 32'h0)) begin
        if (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0)
          fail($sformatf("cfg_ack %b, cfg_rdata 0x%08x after cfg_clk edge %0d of a controller reset, expected 0",
                         cfg_ack, cfg_rdata, cfg_edge - 1));
        cfg_window  = 1'b0;
        cfg_cleared = cfg_edge - 1;
        cfg_quiet   = 1'b1;
      end else if (armed && cfg_rdata !== cfg_rdata_before && !(cfg_ack === 1'b1 && cfg_ack_before === 1'b0)) begin
        fail($sformatf("cfg_rdata changed from 0x%08x to 0x%08x without an acknowledge after cfg_clk edge %0d of a controller reset",
                       cfg_rdata_before, cfg_rdata, cfg_edge - 1));
      end
    end else if (cfg_quiet) begin
      if (cfg_ack === 1'b1 && cfg_rst_n === 1'b0)
        fail("cfg_ack rose while cfg_rst_n was low");
      else if (cfg_ack === 1'b1)
        cfg_quiet = 1'b0;
      else if (cfg_rdata !== 32'h0)
        fail($sformatf("cfg_rdata is 0x%08x before the first acknowledge after a controller reset", cfg_rdata));
    end

    // An acknowledge that the core raised before its reset took effect may
    // still cross, and the handshake lowers it by cfg_clk edge ACK_CLEAR of
    // a core reset, one edge later where the core reset came an edge late
    if (rst_n === 1'b0) begin
      core_cfg_edge++;
      if (cfg_ack === 1'b1) ack_last_edge = core_cfg_edge - 1;
      if (cfg_ack === 1'b1 && cfg_ack_before === 1'b0) ack_rise_edge = core_cfg_edge - 1;
      if (armed && cfg_ack === 1'b1 && core_cfg_edge - 1 >= ACK_CLEAR + core_clear - PORT_CLEAR)
        fail($sformatf("cfg_ack is high after cfg_clk edge %0d of a core reset", core_cfg_edge - 1));
      if (armed && cfg_ack === 1'b1 && request_in_reset)
        fail("a request raised during a core reset was acknowledged before the reset ended");
    end

    cfg_ack_before   = cfg_ack;
    cfg_rdata_before = cfg_rdata;
  end


  // ---------------------------------------------------------------------------
  // Protocol checks
  // ---------------------------------------------------------------------------

  // Symbol word held under backpressure
  assert property (@(posedge clk) disable iff (!armed || !rst_n)
                   sym_valid && !sym_ready |=> sym_valid && $stable(sym_data))
    else fail("sym_data or sym_valid changed while sym_ready was low");

  // Four-phase order
  assert property (@(posedge cfg_clk) disable iff (!armed || !cfg_rst_n) $rose(cfg_ack) |-> cfg_req)
    else fail("cfg_ack rose without a request");

  assert property (@(posedge cfg_clk) disable iff (!armed || !cfg_rst_n) $fell(cfg_ack) |-> !cfg_req)
    else fail("cfg_ack fell while cfg_req was high");

  // Read data held while acknowledged
  assert property (@(posedge cfg_clk) disable iff (!armed || !cfg_rst_n)
                   cfg_ack && $past(cfg_ack) && read_pending |-> $stable(cfg_rdata))
    else fail("cfg_rdata changed while cfg_ack was high");

endmodule
