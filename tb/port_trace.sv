// =============================================================================
// port_trace.sv
// Per-cycle record of the top and engine outputs
// =============================================================================

// -----------------------------------------------------------------------------
// One clock domain
// -----------------------------------------------------------------------------

// Writes the cycle number and the value whenever the qualified value changes.
// The file is named after the instance, and its last line is "end", so that a
// run cut short is told apart from one that ended.
module port_trace_record #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] value
);

  string            directory;
  string            name;
  int               file;
  longint           cycle;
  logic [WIDTH-1:0] last;
  bit               started;

  initial begin
    if (!$value$plusargs("port_trace=%s", directory)) begin
      $display("BENCH FAIL: port_trace=DIR is not given");
      $finish;
    end
    name = $sformatf("%m");
    file = $fopen({directory, "/", name, ".trace"}, "w");
    if (file == 0) begin
      $display("BENCH FAIL: can't write %s/%s.trace", directory, name);
      $finish;
    end
    cycle   = 0;
    started = 1'b0;
  end

  always @(posedge clk) begin
    if (!started || value !== last) $fwrite(file, "%0d %h\n", cycle, value);
    last    <= value;
    started <= 1'b1;
    cycle   <= cycle + 1;
  end

  final begin
    $fwrite(file, "end %0d\n", cycle);
    $fclose(file);
  end

endmodule

// -----------------------------------------------------------------------------
// Top outputs
// -----------------------------------------------------------------------------

module port_trace_top (
  input logic        clk,
  input logic        cfg_clk,
  input logic        sym_valid,
  input logic [31:0] sym_data,
  input logic        cfg_ack,
  input logic [31:0] cfg_rdata,
  input logic [56:0] scan_out
);

  port_trace_record #(.WIDTH(90)) core (
    .clk   (clk),
    .value ({sym_valid, sym_valid ? sym_data : 32'd0, scan_out})
  );

  port_trace_record #(.WIDTH(33)) controller (
    .clk   (cfg_clk),
    .value ({cfg_ack, cfg_ack ? cfg_rdata : 32'd0})
  );

endmodule

// -----------------------------------------------------------------------------
// Engine outputs
// -----------------------------------------------------------------------------

module port_trace_engine (
  input logic         clk,
  input logic [11:0]  scan_out,
  input logic         ctl_done,
  input logic         bank_req_valid,
  input logic [11:0]  bank_req_addr,
  input logic         regen_valid,
  input logic [127:0] regen_data,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata,
  input logic         sym_valid,
  input logic [31:0]  sym_data
);

  port_trace_record #(.WIDTH(221)) ports (
    .clk   (clk),
    .value ({scan_out,
             ctl_done,
             bank_req_valid, bank_req_valid ? bank_req_addr : 12'd0,
             regen_valid,    regen_valid    ? regen_data    : 128'd0,
             reg_ack,        reg_ack        ? reg_rdata     : 32'd0,
             sym_valid,      sym_valid      ? sym_data      : 32'd0})
  );

endmodule

bind eddy_pic    port_trace_top    port_trace (.*);
bind eddy_engine port_trace_engine port_trace (.*);
