// =============================================================================
// crossing_cut_tb.sv
// Register crossing cut by a reset, with unequal path delays
// =============================================================================

`timescale 1ns / 1ps

module crossing_cut_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam real         CLK_HALF_NS   = 4.069;
  localparam real         CFG_HALF_NS   = 10.0;
  localparam real         CFG_PHASE_NS  = 3.217;
  localparam real         TRIAL_NS      = 81380.0;
  localparam real         FIRST_NS      = 1000.0;
  localparam real         RAISE_NS      = 1000.0;
  localparam real         ACK_WAIT_NS   = 4000.0;

  // Sweeps in 0.1 ns steps, each point 1 ps off the grid so that no reset
  // meets a clock edge
  localparam real         STEP_NS       = 0.1;
  localparam real         MISS_NS       = 0.001;
  localparam real         WRITE_FROM_NS = -3.0;
  localparam int          WRITE_STEPS   = 36;
  localparam real         READ_FROM_NS  = -8.0;
  localparam int          READ_STEPS    = 91;

  localparam logic [31:0] ID_VALUE      = 32'hED1C_0801;
  localparam logic [31:0] SOLVE_RESET   = 32'h0006_0400;
  localparam logic [31:0] SOLVE_FIELDS  = 32'h000F_7FFF;
  localparam logic [11:0] ADDR_SOLVE    = 12'h001;
  localparam logic [11:0] ADDR_COMMIT   = 12'h580;
  localparam logic [11:0] ADDR_FINGER   = 12'h641;
  localparam logic [31:0] SOLVE_WRITE   = 32'h000A_5A5A;
  localparam logic [31:0] SOLVE_VALUE   = 32'hFFFF_FFFF;
  localparam logic [31:0] FINGER_VALUE  = 32'h00AB_CDEF;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // TRIAL_NS is the least common multiple of both periods, so every trial
  // starts at the same phase of both clocks
  logic clk;
  logic cfg_clk;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE_NS);
    forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic             rst_n;
  logic             cfg_rst_n;
  logic             cfg_req;
  logic             cfg_we;
  logic [11:0]      cfg_addr;
  logic [31:0]      cfg_wdata;
  logic             cfg_ack;
  logic [31:0]      cfg_rdata;
  logic [3:0]       reg_valid;
  logic             reg_write;
  logic [7:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic [3:0]       reg_ack;
  logic [3:0][31:0] reg_rdata;
  logic [14:0]      solve_load;
  logic [3:0]       solve_rshift;

  top_cfg #(
    .FINGERS (8)
  ) dut (
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
`ifdef PORT_RESET
    // The port registers' own clear, on cfg_clk in the design
    .cfg_port_rst_n     (cfg_rst_n),
`endif
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .solve_load         (solve_load),
    .solve_rshift       (solve_rshift),
    .block_count        (12'h5A5),
    .period_max         (14'd6988),
    .period_last        (14'd6900),
    .period_drops       (12'd0),
    .set_strobe_off     (1'b0),
    .set_strobe_missing (1'b0),
    .set_overrun        (1'b0),
    .set_overflow       (1'b0)
  );

  // ---------------------------------------------------------------------------
  // Engine register files
  // ---------------------------------------------------------------------------

  // Every access is logged, so that a trial can tell which register the core
  // asked for and with what
  logic [31:0] engine_regs [4][256];
  string       accesses;
  int          access_count;

  always @(posedge clk) begin
    reg_ack <= 4'd0;
    for (int engine = 0; engine < 4; engine++) begin
      if (reg_valid[engine]) begin
        reg_ack[engine] <= 1'b1;
        access_count++;
        if (reg_write) begin
          engine_regs[engine][reg_addr] <= reg_wdata;
          accesses = {accesses, $sformatf(" engine %0d 0x%02x <= 0x%08x", engine, reg_addr, reg_wdata)};
        end else begin
          accesses = {accesses, $sformatf(" engine %0d 0x%02x read", engine, reg_addr)};
        end
        reg_rdata[engine] <= engine_regs[engine][reg_addr];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  int    errors;
  string first_error;

  function automatic void fail(string reason);
    errors++;
    if (errors == 1) first_error = reason;
    $display("ERROR %s", reason);
  endfunction

  // ---------------------------------------------------------------------------
  // Trials
  // ---------------------------------------------------------------------------

  int  trial;
  real trial_start;

  // Each trial starts with a core reset and an idle port, so that it meets
  // the same state at the same phase of both clocks
  task automatic begin_trial();
    trial_start = FIRST_NS + trial * TRIAL_NS;
    trial++;
    #(trial_start - $realtime);
    for (int engine = 0; engine < 4; engine++)
      for (int addr = 0; addr < 256; addr++) engine_regs[engine][addr] = 32'h0;
    engine_regs[2][8'h41] = FINGER_VALUE;
    cfg_req   = 1'b0;
    cfg_rst_n = 1'b1;
    rst_n     = 1'b0;
    #(100.0);
    rst_n = 1'b1;
  endtask

  // A four-phase transfer, with a bound on the wait for the acknowledge
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata, output bit acked);
    realtime limit;
    cfg_we    = write;
    cfg_addr  = addr;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    limit     = $realtime + ACK_WAIT_NS;
    acked     = 1'b0;
    while (!acked && $realtime < limit) begin
      @(posedge cfg_clk or posedge cfg_ack);
      #(0.01);
      acked = cfg_ack;
    end
    rdata   = cfg_rdata;
    cfg_req = 1'b0;
    wait (!cfg_ack);
  endtask

  // Time of the take edge from the trial's start, found with no reset
  task automatic take_time(input logic [11:0] addr, input logic [31:0] data, output real when);
    begin_trial();
    #(trial_start + RAISE_NS - $realtime);
    cfg_we    = 1'b1;
    cfg_addr  = addr;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    if (addr == ADDR_SOLVE) @(solve_load);
    else                    wait (reg_valid != 4'd0);
    when = $realtime - trial_start;
    wait (cfg_ack);
    cfg_req = 1'b0;
    wait (!cfg_ack);
  endtask

  // The controller reset falls at offset from the core's take edge, and the
  // controller drops the request with it. The addressed register must be
  // written with the request's data, or nothing must be written.
  task automatic write_cut(input logic [11:0] addr, input logic [31:0] data, input real take, input real offset);
    logic [14:0] load_before;
    logic [3:0]  shift_before;
    string       expected;
    string       outcome;

    begin_trial();
    load_before  = solve_load;
    shift_before = solve_rshift;
    accesses     = "";
    access_count = 0;
    #(trial_start + RAISE_NS - $realtime);
    cfg_we    = 1'b1;
    cfg_addr  = addr;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    #(trial_start + take + offset - $realtime);
    cfg_rst_n = 1'b0;
    cfg_req   = 1'b0;
    #(4 * 2.0 * CFG_HALF_NS);
    cfg_rst_n = 1'b1;
    #(40 * 2.0 * CFG_HALF_NS);

    if (addr == ADDR_SOLVE) begin
      expected = $sformatf(" SOLVE <= 0x%08x", data & SOLVE_FIELDS);
      outcome  = accesses;
      if ({solve_rshift, solve_load} != {shift_before, load_before})
        outcome = {outcome, $sformatf(" SOLVE <= 0x%08x", {12'd0, solve_rshift, 1'b0, solve_load})};
    end else begin
      expected = $sformatf(" engine %0d 0x%02x <= 0x%08x", addr[9:8], addr[7:0], data);
      outcome  = accesses;
    end
    if (outcome == "") outcome = " nothing written";
    $display("CUT write 0x%03x <= 0x%08x, cfg_rst_n at %.3f ns from the take edge:%s", addr, data, offset, outcome);
    if (outcome != expected && outcome != " nothing written")
      fail($sformatf("write 0x%03x <= 0x%08x cut %.3f ns from the take edge:%s, expected%s or nothing",
                     addr, data, offset, outcome, expected));
  endtask

  // Time of the cfg_clk edge that takes the read word, found with no reset
  task automatic capture_time(input logic [11:0] addr, output real when);
    logic [31:0] unused;
    bit          acked;
    begin_trial();
    if (addr == ADDR_SOLVE) transfer(1'b1, ADDR_SOLVE, SOLVE_VALUE, unused, acked);
    #(trial_start + RAISE_NS - $realtime);
    cfg_we   = 1'b0;
    cfg_addr = addr;
    cfg_req  = 1'b1;
    @(posedge cfg_ack);
    when = $realtime - trial_start;
    cfg_req = 1'b0;
    wait (!cfg_ack);
  endtask

  // The core reset falls at offset from the cfg_clk edge that takes the read
  // word, and the controller carries the handshake on. The read returns the
  // value, 0, or the register's value after the reset where the core serves
  // the request again.
  task automatic read_cut(input logic [11:0] addr, input real capture, input real offset);
    logic [31:0] value;
    logic [31:0] after_reset;
    logic [31:0] rdata;
    logic [31:0] unused;
    bit          acked;
    string       outcome;

    value       = (addr == ADDR_SOLVE) ? SOLVE_VALUE & SOLVE_FIELDS : FINGER_VALUE;
    after_reset = (addr == ADDR_SOLVE) ? SOLVE_RESET : FINGER_VALUE;
    begin_trial();
    if (addr == ADDR_SOLVE) transfer(1'b1, ADDR_SOLVE, SOLVE_VALUE, unused, acked);
    accesses     = "";
    access_count = 0;
    #(trial_start + RAISE_NS - $realtime);
    fork
      transfer(1'b0, addr, 32'h0, rdata, acked);
      begin
        #(trial_start + capture + offset - $realtime);
        rst_n = 1'b0;
        #(6 * 2.0 * CLK_HALF_NS);
        rst_n = 1'b1;
      end
    join

    if (!acked)                       outcome = "no acknowledge";
    else if (rdata === value)         outcome = "the value";
    else if (rdata === 32'h0)         outcome = "0";
    else if (rdata === after_reset)   outcome = "the value after the reset";
    else                              outcome = "a mixture";
    $display("CUT read 0x%03x, rst_n at %.3f ns from the capture edge: 0x%08x, %s", addr, offset, rdata, outcome);
    if (outcome == "a mixture" || outcome == "no acknowledge")
      fail($sformatf("read 0x%03x with the core reset %.3f ns from the capture edge returned 0x%08x, expected 0x%08x, 0 or 0x%08x",
                     addr, offset, rdata, value, after_reset));
    if (addr == ADDR_SOLVE && access_count != 0)
      fail($sformatf("read 0x%03x cut by a core reset reached the engines:%s", addr, accesses));
    if (addr != ADDR_SOLVE && accesses != " engine 2 0x41 read" && accesses != " engine 2 0x41 read engine 2 0x41 read")
      fail($sformatf("read 0x%03x cut by a core reset made the accesses%s", addr, accesses));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    real take;
    real capture;
    int  points;

    errors      = 0;
    trial       = 0;
    accesses    = "";
    rst_n       = 1'b0;
    cfg_rst_n   = 1'b0;
    cfg_req     = 1'b0;
    cfg_we      = 1'b0;
    cfg_addr    = 12'h0;
    cfg_wdata   = 32'h0;
    points      = 0;

    for (int n = 0; n < 2; n++) begin
      logic [11:0] addr;
      logic [31:0] data;
      addr = (n == 0) ? ADDR_COMMIT : ADDR_SOLVE;
      data = (n == 0) ? 32'h1 : SOLVE_WRITE;
      take_time(addr, data, take);
      $display("take edge of the write of 0x%03x at %.3f ns into the trial", addr, take);
      for (int step = 0; step < WRITE_STEPS; step++) begin
        write_cut(addr, data, take, WRITE_FROM_NS + step * STEP_NS + MISS_NS);
        points++;
      end
    end

    for (int n = 0; n < 2; n++) begin
      logic [11:0] addr;
      addr = (n == 0) ? ADDR_SOLVE : ADDR_FINGER;
      capture_time(addr, capture);
      $display("capture edge of the read of 0x%03x at %.3f ns into the trial", addr, capture);
      for (int step = 0; step < READ_STEPS; step++) begin
        read_cut(addr, capture, READ_FROM_NS + step * STEP_NS + MISS_NS);
        points++;
      end
    end

    $display("crossing cut: %0d points, %0d errors", points, errors);
    if (errors == 0) $display("CROSSING CUT PASS");
    else             $display("CROSSING CUT FAIL: %s", first_error);
    $finish;
  end

endmodule
