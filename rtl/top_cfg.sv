// =============================================================================
// top_cfg.sv
// Register port, clock crossing and core register bus
// =============================================================================

module top_cfg #(
  parameter int FINGERS = 8
) (
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             cfg_port_rst_n,
  input  logic             cfg_req,
  input  logic             cfg_we,
  input  logic [11:0]      cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,

  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  output logic [3:0]       reg_valid,
  output logic             reg_write,
  output logic [7:0]       reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic [3:0]       reg_ack,
  input  logic [3:0][31:0] reg_rdata,

  output logic [14:0]      solve_load,
  output logic [3:0]       solve_rshift,
  input  logic [11:0]      block_count,
  input  logic [13:0]      period_max,
  input  logic [13:0]      period_last,
  input  logic [11:0]      period_drops,
  input  logic             set_strobe_off,
  input  logic             set_strobe_missing,
  input  logic             set_overrun,
  input  logic             set_overflow
);

  // ---------------------------------------------------------------------------
  // Controller side
  // ---------------------------------------------------------------------------

  logic        cross_req;
  logic        cross_ack;
  logic        ack_seen;
  logic [1:0]  settle;
  logic        hold_we;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] core_rdata;

  eddy_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (cross_ack),
    .q     (ack_seen)
  );

  // The synchronizer reads 0 until it has refilled after a controller reset
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      settle    <= 2'd0;
      cross_req <= 1'b0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      if (!cross_req && !cfg_ack && cfg_req && !ack_seen && settle == 2'd3) begin
        cross_req <= 1'b1;
      end else if (cross_req && ack_seen) begin
        cross_req <= 1'b0;
      end
    end
  end

  // The held word has no reset, because the core may still take it for a
  // few cycles after a controller reset has cleared the request
  always_ff @(posedge cfg_clk) begin
    if (!cross_req && !cfg_ack && cfg_req && !ack_seen && settle == 2'd3) begin
      hold_we    <= cfg_we;
      hold_addr  <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
  end

  // The controller is outside the controller reset, so the acknowledge and
  // the read word are cleared at a cfg_clk edge
  always_ff @(posedge cfg_clk) begin
    if (!cfg_port_rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else if (cross_req && ack_seen) begin
      cfg_ack   <= 1'b1;
      cfg_rdata <= core_rdata;
    end else if (cfg_ack && !cfg_req) begin
      cfg_ack <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  localparam logic [1:0] C_IDLE = 2'd0;
  localparam logic [1:0] C_WAIT = 2'd1;
  localparam logic [1:0] C_DONE = 2'd2;

  logic        req_seen;
  logic [1:0]  core_state;
  logic        is_top;
  logic        is_engine;
  logic [1:0]  engine;
  logic [1:0]  engine_busy;
  logic [31:0] top_rdata;
  logic [3:0]  status;
  logic        top_write;
  logic [3:0]  status_clear;

  eddy_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (req_seen)
  );

  // Address and data are stable while the request is high
  assign is_top    = (hold_addr[11:10] == 2'd0);
  assign is_engine = (hold_addr[11:10] == 2'd1);
  assign engine    = hold_addr[9:8];
  assign top_write = (core_state == C_IDLE) & req_seen & ~cross_ack & is_top & hold_we;

  always_comb begin
    case (hold_addr[9:0])
      10'h000: top_rdata = {16'hED1C, 8'(FINGERS), 8'd1};
      10'h001: top_rdata = {12'd0, solve_rshift, 1'b0, solve_load};
      10'h002: top_rdata = {20'd0, block_count};
      10'h003: top_rdata = {28'd0, status};
      10'h004: top_rdata = {18'd0, period_max};
      10'h005: top_rdata = {18'd0, period_last};
      10'h006: top_rdata = {20'd0, period_drops};
      default: top_rdata = 32'd0;
    endcase
  end

  // The gate enables use core signals alone, and the held address and data
  // select what is loaded only under them
  logic take_request;
  logic take_ack;
  logic request_clk;
  logic rdata_clk;

  assign take_request = (core_state == C_IDLE) & req_seen & ~cross_ack;
  assign take_ack     = (core_state == C_WAIT) & reg_ack[engine_busy];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= C_IDLE;
      cross_ack  <= 1'b0;
      reg_valid  <= 4'd0;
    end else begin
      reg_valid <= 4'd0;
      case (core_state)
        C_IDLE: begin
          if (req_seen && !cross_ack) begin
            if (is_engine) begin
              core_state        <= C_WAIT;
              reg_valid[engine] <= 1'b1;
            end else begin
              core_state <= C_DONE;
              cross_ack  <= 1'b1;
            end
          end
        end
        C_WAIT: begin
          if (reg_ack[engine_busy]) begin
            core_state <= C_DONE;
            cross_ack  <= 1'b1;
          end
        end
        default: begin
          if (!req_seen) begin
            core_state <= C_IDLE;
            cross_ack  <= 1'b0;
          end
        end
      endcase
    end
  end

  // Engine request word
  eddy_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (take_request | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 2'd0;
      reg_write   <= 1'b0;
      reg_addr    <= 8'd0;
      reg_wdata   <= 32'd0;
    end else if (take_request && is_engine) begin
      engine_busy <= engine;
      reg_write   <= hold_we;
      reg_addr    <= hold_addr[7:0];
      reg_wdata   <= hold_wdata;
    end
  end

  // Read word
  eddy_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (take_request | take_ack),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  // The read word has no reset, because cfg_clk may take it at the edge at
  // which a core reset asserts
  always_ff @(posedge rdata_clk) begin
    if (take_ack) begin
      core_rdata <= reg_rdata[engine_busy];
    end else if (take_request && !is_engine) begin
      core_rdata <= is_top ? top_rdata : 32'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Top registers
  // ---------------------------------------------------------------------------

  logic solve_write;

  assign status_clear = (top_write && hold_addr[9:0] == 10'h003) ? hold_wdata[3:0] : 4'd0;
  assign solve_write  = top_write & (hold_addr[9:0] == 10'h001);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 4'd0;
    end else begin
      status <= (status & ~status_clear)
              | {set_overflow, set_overrun, set_strobe_missing, set_strobe_off};
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_load   <= 15'h0400;
      solve_rshift <= 4'd6;
    end else if (solve_write) begin
      solve_load   <= hold_wdata[14:0];
      solve_rshift <= hold_wdata[19:16];
    end
  end

endmodule
