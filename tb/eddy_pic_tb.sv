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
  int          core_reset_edges;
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
    core_reset_edges = 0;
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
    test_mode = 1'b1;
    #0.5;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    #0.5;
    test_mode = 1'b0;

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
    end

    cycle_limit = 2 * (longint'(LEAD_CYCLES) + longint'(SAMPLE_SPACING) * sample_count + tail_cycles)
                + 100_000 + 4_000 * longint'(reg_count);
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
    case (ready_mode)
      1:       sym_ready <= ($urandom_range(3) != 0);
      2:       sym_ready <= (stall_left == 0);
      default: sym_ready <= 1'b1;
    endcase
    if (stall_left > 0) stall_left <= stall_left - 1;
    if (stall_left == 1) stall_over <= 1'b1;
  end

  always @(posedge clk) begin
    if (armed && sym_valid && sym_ready) begin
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
    rst_n <= 1'b0;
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
    cfg_rst_n <= 1'b0;
    repeat (length) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    @(posedge cfg_clk);
    reg_compare(ADDR_ID, ID_VALUE, "in the first cycle after a controller reset");
  endtask

  // Both are held for the given count of cfg_clk cycles, the slower clock
  task automatic both_resets(int length);
    @(posedge cfg_clk);
    rst_n     <= 1'b0;
    cfg_rst_n <= 1'b0;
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
    cfg_rst_n <= 1'b0;
    cfg_req   <= 1'b0;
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
    rst_n <= 1'b0;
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

  // The trials change the resets and the request between clock edges, an odd
  // number of picoseconds after an edge, so that no edge of either clock
  // meets them and the edges that follow are counted without a race
  localparam real PHASE_SKEW_NS = 1.013;
  localparam real EDGE_STEP_NS  = 0.001;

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

  // The symbol port stays idle and at 0 from a core reset's assertion, and
  // the read word holds through a core reset and clears in a controller reset
  always @(posedge clk) begin
    if (phase_watch && phase_core && (sym_valid !== 1'b0 || sym_data !== 32'h0))
      fail($sformatf("sym_valid %b, sym_data 0x%08x in the %s phase, expected 0", sym_valid, sym_data,
                     phase_cfg ? "both-reset" : "core reset"));
  end

  always @(posedge cfg_clk) begin
    if (phase_watch && !phase_acked) begin
      if (phase_cfg && cfg_rdata !== 32'h0)
        fail($sformatf("cfg_rdata is 0x%08x after a controller reset, before any read", cfg_rdata));
      else if (!phase_cfg && cfg_rdata !== phase_rdata)
        fail($sformatf("cfg_rdata changed from 0x%08x to 0x%08x in a core reset", phase_rdata, cfg_rdata));
    end
  end

  // ---------------------------------------------------------------------------
  // Protocol checks
  // ---------------------------------------------------------------------------

  // Symbol word held under backpressure
  assert property (@(posedge clk) disable iff (!armed || !rst_n)
                   sym_valid && !sym_ready |=> sym_valid && $stable(sym_data))
    else fail("sym_data or sym_valid changed while sym_ready was low");

  // No symbol during a core reset
  assert property (@(posedge clk) disable iff (!armed) !rst_n |-> !sym_valid)
    else fail("sym_valid is high during a core reset");

  // No acknowledge during a controller reset
  assert property (@(posedge cfg_clk) disable iff (!armed) !cfg_rst_n |-> !cfg_ack)
    else fail("cfg_ack is high while cfg_rst_n is low");

  // Four-phase order
  assert property (@(posedge cfg_clk) disable iff (!armed || !cfg_rst_n) $rose(cfg_ack) |-> cfg_req)
    else fail("cfg_ack rose without a request");

  assert property (@(posedge cfg_clk) disable iff (!armed || !cfg_rst_n) $fell(cfg_ack) |-> !cfg_req)
    else fail("cfg_ack fell while cfg_req was high");

  // Read data held while acknowledged
  assert property (@(posedge cfg_clk) disable iff (!armed || !cfg_rst_n)
                   cfg_ack && $past(cfg_ack) && read_pending |-> $stable(cfg_rdata))
    else fail("cfg_rdata changed while cfg_ack was high");

  // The acknowledge returns through two synchronizer stages and a register
  // after a core reset asserts, so it is judged from the fourth cfg_clk edge.
  always @(posedge cfg_clk) begin
    if (!rst_n) core_reset_edges <= core_reset_edges + 1;
    else        core_reset_edges <= 0;
    if (armed && cfg_ack && core_reset_edges >= 4)
      fail("cfg_ack is high while the core is in reset");
    if (armed && cfg_ack && request_in_reset && !rst_n)
      fail("a request raised during a core reset was acknowledged before the reset ended");
  end

endmodule
