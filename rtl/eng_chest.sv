// =============================================================================
// eng_chest.sv
// Channel estimates and DPCCH decision from the DPCCH sums
// =============================================================================

module eng_chest #(
  parameter int FINGERS = 8,
  parameter int USERS   = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       pass_busy,
  output logic                       active,

  input  logic                       pass_start,
  input  logic                       stage2,
  input  logic [1:0]                 slot,
  input  logic [FINGERS-1:0]         fing_part,
  input  logic [FINGERS-1:0][1:0]    fing_user,
  input  logic [USERS-1:0]           keep_latest,
  input  logic [USERS-1:0][9:0]      pilot_mask,
  input  logic [USERS-1:0][9:0]      pilot_value,
  input  logic [USERS-1:0][3:0]      slot_symbol,

  // DPCCH products from the combine's multiplier
  input  logic                       dpcch_valid,
  input  logic [1:0]                 dpcch_user,
  input  logic [32:0]                dpcch_prod,
  input  logic [159:0]               tail_c,

  input  logic                       est_start,
  output logic                       rot_tail,
  output logic                       est_req,
  output logic [7:0]                 est_addr,
  output logic [63:0]                est_wdata,
  input  logic                       est_gnt,
  output logic                       est_done,

  output logic [USERS-1:0]           c_neg,
  output logic                       busy
);

  localparam int FB = 4;

  // ---------------------------------------------------------------------------
  // DPCCH decision sums
  // ---------------------------------------------------------------------------

  logic [USERS-1:0][40:0] zc;

  logic sum_enable;
  logic sum_clk;

  assign sum_enable = pass_start || dpcch_valid || !rst_n;

  eddy_clock_gate u_gate_sum (
    .clk      (clk),
    .enable   (sum_enable),
    .scan_en  (scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      zc <= '0;
    end else if (pass_start) begin
      zc <= '0;
    end else begin
      for (int u = 0; u < USERS; u++) begin
        if (dpcch_valid && dpcch_user == 2'(u)) begin
          zc[u] <= zc[u] + 41'($signed(dpcch_prod));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Estimates, one finger at a time from the rotating file
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] est_of(input logic neg, input logic [19:0] y);
    logic signed [20:0] v;
    logic signed [20:0] r;
    v = neg ? -21'($signed(y)) : 21'($signed(y));
    r = (v + 21'sd256) >>> 9;
    if (r > 21'sd127) begin
      return 8'sd127;
    end else if (r < -21'sd127) begin
      return -8'sd127;
    end
    return r[7:0];
  endfunction

  typedef enum logic [2:0] {
    E_IDLE,
    E_SIGN,
    E_ROT,
    E_CALC,
    E_LATEST,
    E_STAGE
  } est_state_t;

  est_state_t    estate;
  logic [FB-1:0] ef;
  logic          ef_neg;
  logic [63:0]   word;

  assign ef_neg = c_neg[fing_user[ef]];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      word[16*a +: 8]   = est_of(ef_neg, tail_c[20*(2*a+1) +: 20]);
      word[16*a+8 +: 8] = est_of(!ef_neg, tail_c[20*(2*a) +: 20]);
    end
  end

  assign rot_tail = (estate == E_ROT);
  assign est_req  = ((estate == E_LATEST) && keep_latest[fing_user[ef]]) || (estate == E_STAGE);
  assign est_addr = (estate == E_LATEST) ? {4'b0011, ef}
                  : stage2 ? {4'b0110, ef} : {2'b10, slot, ef};

  logic estimate_enable;
  logic word_enable;
  logic estimate_clk;
  logic word_clk;

  assign estimate_enable = pass_busy || est_start || (estate != E_IDLE) || est_done || !rst_n;
  assign word_enable     = (estate == E_CALC) || !rst_n;

  eddy_clock_gate u_gate_estimate (
    .clk      (clk),
    .enable   (estimate_enable),
    .scan_en  (scan_en),
    .gated_clk(estimate_clk)
  );

  eddy_clock_gate u_gate_word (
    .clk      (clk),
    .enable   (word_enable),
    .scan_en  (scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_wdata <= '0;
    end else begin
      est_wdata <= word;
    end
  end

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      estate    <= E_IDLE;
      ef        <= '0;
      est_done  <= 1'b0;
      c_neg     <= '0;
    end else begin
      est_done <= 1'b0;
      case (estate)
        E_IDLE: begin
          if (est_start) begin
            estate <= E_SIGN;
          end
        end
        E_SIGN: begin
          for (int u = 0; u < USERS; u++) begin
            if (pilot_mask[u][slot_symbol[u]]) begin
              c_neg[u] <= !pilot_value[u][slot_symbol[u]];
            end else begin
              c_neg[u] <= zc[u][40];
            end
          end
          ef     <= '0;
          estate <= E_ROT;
        end
        E_ROT: begin
          estate <= E_CALC;
        end
        E_CALC: begin
          estate    <= fing_part[ef] ? E_LATEST : E_ROT;
          if (!fing_part[ef]) begin
            if (ef == FB'(FINGERS - 1)) begin
              estate   <= E_IDLE;
              est_done <= 1'b1;
            end
            ef <= ef + FB'(1);
          end
        end
        E_LATEST: begin
          if (est_gnt) begin
            estate <= E_STAGE;
          end
          if (!keep_latest[fing_user[ef]]) begin
            estate <= E_STAGE;
          end
        end
        E_STAGE: begin
          if (est_gnt) begin
            if (ef == FB'(FINGERS - 1)) begin
              estate   <= E_IDLE;
              est_done <= 1'b1;
            end else begin
              estate <= E_ROT;
            end
            ef <= ef + FB'(1);
          end
        end
        default: begin
          estate <= E_IDLE;
        end
      endcase
    end
  end

  assign busy   = dpcch_valid;
  assign active = busy || (estate != E_IDLE) || est_done;

endmodule
