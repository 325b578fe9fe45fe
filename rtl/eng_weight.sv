// =============================================================================
// eng_weight.sv
// Combining weights from the broadcast inverse covariance
// =============================================================================

module eng_weight #(
  parameter int FINGERS = 8,
  parameter int USERS   = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       pass_busy,
  output logic                       active,

  input  logic                       pass_start,
  input  logic                       rinv_valid,
  input  logic [3:0]                 rinv_index,
  input  logic [15:0]                rinv_data,
  output logic                       rinv_done,

  input  logic                       start,
  input  logic                       stage2,
  input  logic [1:0]                 slot,
  input  logic [FINGERS-1:0]         fing_stage1,
  input  logic [FINGERS-1:0][1:0]    fing_user,
  input  logic [USERS-1:0]           est_valid,

  output logic                       mem_req,
  output logic                       mem_write,
  output logic [7:0]                 mem_addr,
  output logic [63:0]                mem_wdata,
  input  logic                       mem_gnt,
  input  logic                       mem_rvalid,
  input  logic [63:0]                mem_rdata,

  output logic                       done
);

  localparam int FB = 4;

  // ---------------------------------------------------------------------------
  // Broadcast terms
  // ---------------------------------------------------------------------------

  logic [15:0][15:0] term;

  for (genvar k = 0; k < 16; k++) begin : g_term
    logic term_clk;

    eddy_clock_gate u_gate (
      .clk      (clk),
      .enable   (rinv_valid && rinv_index == 4'(k)),
      .scan_en  (scan_en),
      .gated_clk(term_clk)
    );

    always_ff @(posedge term_clk or negedge rst_n) begin
      if (!rst_n) begin
        term[k] <= '0;
      end else begin
        term[k] <= rinv_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic control_enable;
  logic operand_enable;
  logic product_enable;
  logic sum_enable;
  logic amplitude_enable;
  logic control_clk;
  logic operand_clk;
  logic product_clk;
  logic sum_clk;
  logic amplitude_clk;

  eddy_clock_gate u_gate_control (
    .clk      (clk),
    .enable   (control_enable),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  eddy_clock_gate u_gate_operand (
    .clk      (clk),
    .enable   (operand_enable),
    .scan_en  (scan_en),
    .gated_clk(operand_clk)
  );

  eddy_clock_gate u_gate_product (
    .clk      (clk),
    .enable   (product_enable),
    .scan_en  (scan_en),
    .gated_clk(product_clk)
  );

  eddy_clock_gate u_gate_sum (
    .clk      (clk),
    .enable   (sum_enable),
    .scan_en  (scan_en),
    .gated_clk(sum_clk)
  );

  eddy_clock_gate u_gate_amplitude (
    .clk      (clk),
    .enable   (amplitude_enable),
    .scan_en  (scan_en),
    .gated_clk(amplitude_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      rinv_done <= 1'b0;
    end else begin
      if (pass_start) begin
        rinv_done <= 1'b0;
      end else if (rinv_valid && rinv_index == 4'd15) begin
        rinv_done <= 1'b1;
      end
    end
  end

  // Upper term index of the pair (i, l), i < l
  function automatic logic [3:0] pair_index(input logic [1:0] i, input logic [1:0] l);
    logic [3:0] k;
    case ({i, l})
      4'b0001: k = 4'd4;
      4'b0010: k = 4'd6;
      4'b0011: k = 4'd8;
      4'b0110: k = 4'd10;
      4'b0111: k = 4'd12;
      default: k = 4'd14;
    endcase
    return k;
  endfunction

  // ---------------------------------------------------------------------------
  // Per-finger sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    W_IDLE,
    W_READ,
    W_WAIT,
    W_MAC,
    W_FLUSH,
    W_WRITE0,
    W_WRITE1
  } wgt_state_t;

  wgt_state_t    wstate;
  logic [FB-1:0] wf;
  logic [3:0]    step;
  logic [63:0]   h;
  logic [2:0]    flush;

  logic [1:0]    row;
  logic [1:0]    col;
  logic [15:0]   x_re;
  logic [15:0]   x_im;
  logic [7:0]    h_re;
  logic [7:0]    h_im;

  assign row  = step[3:2];
  assign col  = step[1:0];
  assign h_re = h[16*col +: 8];
  assign h_im = h[16*col+8 +: 8];

  always_comb begin
    if (row == col) begin
      x_re = term[{2'b00, row}];
      x_im = '0;
    end else if (row < col) begin
      x_re = term[pair_index(row, col)];
      x_im = term[pair_index(row, col) + 4'd1];
    end else begin
      x_re = term[pair_index(col, row)];
      x_im = -term[pair_index(col, row) + 4'd1];
    end
  end

  // ---------------------------------------------------------------------------
  // Complex multiply and accumulate
  // ---------------------------------------------------------------------------

  logic              o_valid;
  logic              o_last;
  logic              o_first;
  logic [1:0]        o_row;
  logic [15:0]       o_x_re;
  logic [15:0]       o_x_im;
  logic [7:0]        o_h_re;
  logic [7:0]        o_h_im;
  logic              p_valid;
  logic              p_last;
  logic [1:0]        p_row;
  logic [23:0]       p_rr;
  logic [23:0]       p_ii;
  logic [23:0]       p_ri;
  logic [23:0]       p_ir;
  logic [26:0]       acc_re;
  logic [26:0]       acc_im;
  logic              p_first;
  logic [26:0]       sum_re;
  logic [26:0]       sum_im;
  logic [3:0][23:0]  wrow;

  function automatic logic [11:0] wsat(input logic [26:0] x);
    logic signed [26:0] r;
    r = ($signed(x) + 27'sd128) >>> 8;
    if (r > 27'sd2047) begin
      return 12'sd2047;
    end else if (r < -27'sd2047) begin
      return -12'sd2047;
    end
    return r[11:0];
  endfunction

  assign sum_re = (p_first ? 27'd0 : acc_re) + 27'($signed(p_rr)) - 27'($signed(p_ii));
  assign sum_im = (p_first ? 27'd0 : acc_im) + 27'($signed(p_ri)) + 27'($signed(p_ir));

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
      p_valid <= 1'b0;
    end else begin
      o_valid <= (wstate == W_MAC);
      p_valid <= o_valid;
    end
  end

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      o_last  <= 1'b0;
      o_first <= 1'b0;
      o_row   <= '0;
      o_x_re  <= '0;
      o_x_im  <= '0;
      o_h_re  <= '0;
      o_h_im  <= '0;
    end else begin
      o_last  <= (col == 2'd3);
      o_first <= (col == 2'd0);
      o_row   <= row;
      o_x_re  <= x_re;
      o_x_im  <= x_im;
      o_h_re  <= h_re;
      o_h_im  <= h_im;
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      p_last  <= 1'b0;
      p_first <= 1'b0;
      p_row   <= '0;
      p_rr    <= '0;
      p_ii    <= '0;
      p_ri    <= '0;
      p_ir    <= '0;
    end else begin
      p_last  <= o_last;
      p_first <= o_first;
      p_row   <= o_row;
      p_rr    <= 24'($signed(o_x_re) * $signed(o_h_re));
      p_ii    <= 24'($signed(o_x_im) * $signed(o_h_im));
      p_ri    <= 24'($signed(o_x_re) * $signed(o_h_im));
      p_ir    <= 24'($signed(o_x_im) * $signed(o_h_re));
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
      wrow   <= '0;
    end else begin
      acc_re <= sum_re;
      acc_im <= sum_im;
      if (p_last) begin
        wrow[p_row] <= {wsat(sum_im), wsat(sum_re)};
      end
    end
  end

  assign mem_req   = (wstate == W_READ) || (wstate == W_WRITE0) || (wstate == W_WRITE1);
  assign mem_write = (wstate != W_READ);
  // Stage 2 takes the stage-1 estimate of its own block
  assign mem_addr  = (wstate == W_READ)   ? (stage2 ? {2'b10, slot, wf} : {4'b0011, wf})
                   : (wstate == W_WRITE0) ? {3'b010, wf, 1'b0}
                   :                        {3'b010, wf, 1'b1};
  assign mem_wdata = (wstate == W_WRITE0) ? {16'd0, wrow[1], wrow[0]} : {16'd0, wrow[3], wrow[2]};

  assign control_enable   = pass_busy || rinv_valid || (wstate != W_IDLE) || o_valid || p_valid
                         || done || !rst_n;
  assign operand_enable   = (wstate == W_MAC) || !rst_n;
  assign product_enable   = o_valid || !rst_n;
  assign sum_enable       = p_valid || !rst_n;
  assign amplitude_enable = ((wstate == W_WAIT) && mem_rvalid) || !rst_n;
  assign active           = (wstate != W_IDLE) || o_valid || p_valid || done;

  always_ff @(posedge amplitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      h <= '0;
    end else begin
      h <= (stage2 ? fing_stage1[wf] : est_valid[fing_user[wf]]) ? mem_rdata : 64'd0;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      wstate <= W_IDLE;
      wf     <= '0;
      step   <= '0;
      flush  <= '0;
      done   <= 1'b0;
    end else begin
      done <= 1'b0;
      case (wstate)
        W_IDLE: begin
          if (start) begin
            wf     <= '0;
            wstate <= W_READ;
          end
        end
        W_READ: begin
          if (mem_gnt) begin
            wstate <= W_WAIT;
          end
        end
        W_WAIT: begin
          if (mem_rvalid) begin
            step   <= '0;
            wstate <= W_MAC;
          end
        end
        W_MAC: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            flush  <= '0;
            wstate <= W_FLUSH;
          end
        end
        W_FLUSH: begin
          flush <= flush + 3'd1;
          if (flush == 3'd3) begin
            wstate <= W_WRITE0;
          end
        end
        W_WRITE0: begin
          if (mem_gnt) begin
            wstate <= W_WRITE1;
          end
        end
        W_WRITE1: begin
          if (mem_gnt) begin
            if (wf == FB'(FINGERS - 1)) begin
              wstate <= W_IDLE;
              done   <= 1'b1;
            end else begin
              wf     <= wf + FB'(1);
              wstate <= W_READ;
            end
          end
        end
        default: begin
          wstate <= W_IDLE;
        end
      endcase
    end
  end

endmodule
