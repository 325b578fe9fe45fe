// =============================================================================
// reset_xcheck_tb.sv
// Four-state check of the control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD_NS = 8.138;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real CFG_PHASE_NS  = 3.1;
  localparam int  RESET_CYCLES  = 4;
  localparam int  ACK_TIMEOUT   = 400;
  localparam int  SAMPLE_GAP    = 8;
  localparam int  BLOCK_SAMPLES = 512;

  localparam logic [31:0] ID_VALUE = 32'hED1C_0801;

  // Every input is driven from the first cycle on, and the design's own state
  // starts at X
  logic        clk;
  logic        rst_n;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic [63:0] smp_data;
  logic        smp_valid;
  logic        smp_block;
  wire  [31:0] sym_data;
  wire         sym_valid;
  logic        sym_ready;
  logic        cfg_req;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [56:0] scan_in;
  wire  [56:0] scan_out;

  eddy_pic dut (.*);

  int  run_cycles;
  int  cycle;
  int  errors;
  int  checks;
  int  acks;
  int  symbols;
  bit  checking;
  bit  done;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  task automatic report(input string what);
    errors++;
    if (errors <= 10) $display("X-CHECK cycle %0d: %s", cycle, what);
  endtask

  // Outputs are looked at on every edge of either clock
  always @(clk or cfg_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(sym_valid)) report($sformatf("sym_valid is %b", sym_valid));
      if ($isunknown(cfg_ack))   report($sformatf("cfg_ack is %b", cfg_ack));
      if (sym_valid === 1'b1 && $isunknown(sym_data))
        report($sformatf("sym_data is %h with sym_valid", sym_data));
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
        report($sformatf("cfg_rdata is %h with cfg_ack", cfg_rdata));
      if (rst_n === 1'b0 && sym_valid !== 1'b0) report("sym_valid is not 0 in the core reset");
      if (cfg_rst_n === 1'b0 && cfg_ack !== 1'b0) report("cfg_ack is not 0 in the controller reset");
    end
  end

  always @(posedge clk) if (sym_valid === 1'b1 && sym_ready === 1'b1) symbols++;

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata);
    int waited;
    cfg_we    <= write;
    cfg_addr  <= addr;
    cfg_wdata <= data;
    cfg_req   <= 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (cfg_ack !== 1'b1) report($sformatf("no acknowledge at 0x%03x", addr));
    else acks++;
    rdata    = cfg_rdata;
    cfg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    transfer(1'b0, addr, 32'd0, data);
  endtask

  // One user on engine 0 with one finger, so that symbols come out
  task automatic registers();
    logic [31:0] data;
    reg_read(12'h000, data);
    if (data !== ID_VALUE) report($sformatf("ID reads %h", data));
    reg_write(12'h400, 32'h0000_8000);
    reg_write(12'h440, 32'h8000_2000);
    reg_write(12'h441, 32'h0000_0001);
    reg_write(12'h442, 32'h0000_0000);
    reg_write(12'h480, 32'h0000_0001);
    reg_write(12'h001, 32'h0006_0400);
    reg_read(12'h001, data);
    reg_read(12'h003, data);
    reg_read(12'h481, data);
    reg_read(12'h002, data);
  endtask

  task automatic samples();
    int count;
    count = 0;
    forever begin
      @(posedge clk);
      smp_valid <= 1'b1;
      smp_block <= (count % BLOCK_SAMPLES) == 0;
      smp_data  <= {$urandom, $urandom};
      count++;
      repeat (SAMPLE_GAP - 1) begin
        @(posedge clk);
        smp_valid <= 1'b0;
        smp_block <= 1'($urandom);
        smp_data  <= {$urandom, $urandom};
      end
    end
  endtask

  task automatic receiver();
    forever begin
      @(posedge clk);
      sym_ready <= ($urandom % 4) != 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 60000;
    cycle     = 0;
    errors    = 0;
    checks    = 0;
    acks      = 0;
    symbols   = 0;
    checking  = 1'b0;
    smp_data  = '0;
    smp_valid = 1'b0;
    smp_block = 1'b0;
    sym_ready = 1'b0;
    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;

    // The resets fall from X, so the asynchronous clears see an edge
    #1;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;

    // The reset has acted once both clocks have had three edges under it,
    // two in its synchronizer and one at the output registers
    repeat (3) @(posedge cfg_clk);
    @(posedge clk);
    #0.1 checking = 1'b1;

    repeat (RESET_CYCLES - 3) @(posedge cfg_clk);
    @(negedge cfg_clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    $display("resets released at cycle %0d", cycle);

    fork
      samples();
      receiver();
    join_none

    registers();

    wait (cycle >= run_cycles);
    checking = 1'b0;

    if (acks != 11) report($sformatf("%0d of 11 register accesses acknowledged", acks));
    if (symbols == 0) report("no symbol left the design, so sym_data went unchecked");
    $display("reset x-check: %0d cycles, %0d checks, %0d accesses, %0d symbols, %0d errors",
             cycle, checks, acks, symbols, errors);
    if (errors == 0) $display("PASS");
    else $error("FAIL");
    $finish;
  end

endmodule
