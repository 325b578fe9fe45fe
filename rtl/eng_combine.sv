// =============================================================================
// eng_combine.sv
// Weighted finger sum per symbol, decisions and soft output
// =============================================================================

module eng_combine #(
  parameter int USERS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     pass_busy,

  input  logic [1:0]               eng_id,
  input  logic [11:0]              block,
  input  logic                     stage2,
  input  logic [USERS-1:0][2:0]    user_sf,
  input  logic [USERS-1:0][3:0]    user_zshift,
  input  logic [USERS-1:0]         user_send,

  input  logic                     seg_done,
  input  logic [39:0]              seg_ctx,
  input  logic [319:0]             tail,

  input  logic                     w0_valid,
  input  logic                     w1_valid,
  input  logic [63:0]              w_data,

  // DPCCH products of the channel estimate, from the same multiplier
  output logic                     dpcch_valid,
  output logic [1:0]               dpcch_user,
  output logic [32:0]              dpcch_prod,

  output logic                     push_req,
  output logic [31:0]              push_data,
  input  logic                     push_gnt,

  output logic [USERS-1:0][31:0]   dec,
  output logic                     busy
);

  // ---------------------------------------------------------------------------
  // Lane sequencer
  // ---------------------------------------------------------------------------

  logic [47:0] w0;
  logic [47:0] w1;
  logic        seq_active;
  logic [2:0]  seq_lane;
  logic [11:0] w_sel;
  logic [20:0] y_sel;
  logic        lane_valid;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic control_enable;
  logic m0_enable;
  logic m1_enable;
  logic m2_enable;
  logic sum_enable;
  logic snap_enable;
  logic decide_enable;
  logic control_clk;
  logic m0_clk;
  logic m1_clk;
  logic m2_clk;
  logic sum_clk;
  logic snap_clk;
  logic decide_clk;

  eddy_clock_gate u_gate_control (
    .clk      (clk),
    .enable   (control_enable),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  eddy_clock_gate u_gate_m0 (
    .clk      (clk),
    .enable   (m0_enable),
    .scan_en  (scan_en),
    .gated_clk(m0_clk)
  );

  eddy_clock_gate u_gate_m1 (
    .clk      (clk),
    .enable   (m1_enable),
    .scan_en  (scan_en),
    .gated_clk(m1_clk)
  );

  eddy_clock_gate u_gate_m2 (
    .clk      (clk),
    .enable   (m2_enable),
    .scan_en  (scan_en),
    .gated_clk(m2_clk)
  );

  eddy_clock_gate u_gate_sum (
    .clk      (clk),
    .enable   (sum_enable),
    .scan_en  (scan_en),
    .gated_clk(sum_clk)
  );

  eddy_clock_gate u_gate_snap (
    .clk      (clk),
    .enable   (snap_enable),
    .scan_en  (scan_en),
    .gated_clk(snap_clk)
  );

  eddy_clock_gate u_gate_decide (
    .clk      (clk),
    .enable   (decide_enable),
    .scan_en  (scan_en),
    .gated_clk(decide_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      seq_lane   <= '0;
    end else begin
      if (seg_done) begin
        seq_active <= 1'b1;
        seq_lane   <= 3'd1;
      end else if (seq_active) begin
        seq_lane <= seq_lane + 3'd1;
        if (seq_lane == 3'd7) begin
          seq_active <= 1'b0;
        end
      end
    end
  end

  logic w0_clk;
  logic w1_clk;

  eddy_clock_gate u_gate_w0 (
    .clk      (clk),
    .enable   (w0_valid),
    .scan_en  (scan_en),
    .gated_clk(w0_clk)
  );

  eddy_clock_gate u_gate_w1 (
    .clk      (clk),
    .enable   (w1_valid),
    .scan_en  (scan_en),
    .gated_clk(w1_clk)
  );

  always_ff @(posedge w0_clk or negedge rst_n) begin
    if (!rst_n) begin
      w0 <= '0;
    end else begin
      w0 <= w_data[47:0];
    end
  end

  always_ff @(posedge w1_clk or negedge rst_n) begin
    if (!rst_n) begin
      w1 <= '0;
    end else begin
      w1 <= w_data[47:0];
    end
  end

  logic [2:0] lane_now;
  logic       lane_dpcch;

  // In the DPCCH round lane 2a takes YcQ and lane 2a+1 takes -YcI of antenna a
  assign lane_now   = seg_done ? 3'd0 : seq_lane;
  assign lane_dpcch = seg_ctx[24];
  assign w_sel      = lane_now[2] ? w1[12*lane_now[1:0] +: 12] : w0[12*lane_now[1:0] +: 12];
  assign y_sel      = !lane_dpcch ? 21'($signed(tail[20*lane_now +: 20]))
                    : lane_now[0] ? -21'($signed(tail[160 + 20*{lane_now[2:1], 1'b0} +: 20]))
                    :                21'($signed(tail[160 + 20*{lane_now[2:1], 1'b1} +: 20]));
  assign lane_valid = seg_done || seq_active;

  // ---------------------------------------------------------------------------
  // Multiply and accumulate
  // ---------------------------------------------------------------------------

  logic        m0_valid;
  logic        m0_en;
  logic        m0_dpcch;
  logic        m0_end;
  logic [1:0]  m0_user;
  logic [4:0]  m0_round;
  logic [11:0] m0_w;
  logic [20:0] m0_y;

  logic        m1_valid;
  logic        m1_en;
  logic        m1_dpcch;
  logic        m1_end;
  logic [1:0]  m1_user;
  logic [4:0]  m1_round;
  logic [23:0] m1_lo;
  logic [21:0] m1_hi;

  logic        m2_en;
  logic        m2_dpcch;
  logic        m2_end;
  logic [1:0]  m2_user;
  logic [4:0]  m2_round;
  logic [32:0] m2_prod;

  logic        lane_en;
  logic        lane_end;

  // Contribution only from a taking part finger whose symbol ends in this segment
  assign lane_en  = seg_ctx[6] && seg_ctx[22];
  assign lane_end = seg_ctx[25] && (lane_now == 3'd7);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      m0_valid <= 1'b0;
      m0_en    <= 1'b0;
      m0_dpcch <= 1'b0;
      m0_end   <= 1'b0;
      m1_valid <= 1'b0;
      m1_en    <= 1'b0;
      m1_dpcch <= 1'b0;
      m1_end   <= 1'b0;
      m2_en    <= 1'b0;
      m2_dpcch <= 1'b0;
      m2_end   <= 1'b0;
    end else begin
      m0_valid <= lane_valid;
      m0_en    <= lane_valid && lane_en;
      m0_dpcch <= lane_valid && seg_ctx[6] && lane_dpcch;
      m0_end   <= lane_valid && lane_end;
      m1_valid <= m0_valid;
      m1_en    <= m0_en;
      m1_dpcch <= m0_dpcch;
      m1_end   <= m0_end;
      m2_en    <= m1_en;
      m2_dpcch <= m1_dpcch;
      m2_end   <= m1_end;
    end
  end

  // Stage data, loaded only behind a valid lane
  always_ff @(posedge m0_clk or negedge rst_n) begin
    if (!rst_n) begin
      m0_user  <= '0;
      m0_round <= '0;
      m0_w     <= '0;
      m0_y     <= '0;
    end else begin
      m0_user  <= seg_ctx[5:4];
      m0_round <= seg_ctx[36:32];
      m0_w     <= w_sel;
      m0_y     <= y_sel;
    end
  end

  always_ff @(posedge m1_clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_user  <= '0;
      m1_round <= '0;
      m1_lo    <= '0;
      m1_hi    <= '0;
    end else begin
      m1_user  <= m0_user;
      m1_round <= m0_round;
      m1_lo    <= 24'($signed(m0_w) * $signed({1'b0, m0_y[10:0]}));
      m1_hi    <= 22'($signed(m0_w) * $signed(m0_y[20:11]));
    end
  end

  always_ff @(posedge m2_clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_user  <= '0;
      m2_round <= '0;
      m2_prod  <= '0;
    end else begin
      m2_user  <= m1_user;
      m2_round <= m1_round;
      m2_prod  <= (33'($signed(m1_hi)) <<< 11) + 33'($signed(m1_lo));
    end
  end

  // ---------------------------------------------------------------------------
  // Per-user sums, closed at the end of every round
  // ---------------------------------------------------------------------------

  logic [USERS-1:0][39:0] z;
  logic [USERS-1:0][39:0] z_next;
  logic [USERS-1:0][39:0] z_snap;
  logic [4:0]             snap_round;
  logic                   snap_go;

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      z_next[u] = z[u];
      if (m2_en && m2_user == 2'(u)) begin
        z_next[u] = z[u] + 40'($signed(m2_prod));
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_go <= 1'b0;
    end else begin
      snap_go <= m2_end;
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      z <= '0;
    end else if (m2_end) begin
      z <= '0;
    end else begin
      z <= z_next;
    end
  end

  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      z_snap     <= '0;
      snap_round <= '0;
    end else begin
      z_snap     <= z_next;
      snap_round <= m2_round;
    end
  end

  // ---------------------------------------------------------------------------
  // Decisions and soft_value symbols, one user at a time
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    D_IDLE,
    D_CHECK,
    D_ROUND,
    D_SHIFT,
    D_PUSH
  } dec_state_t;

  dec_state_t         dstate;
  logic [1:0]         duser;
  logic [39:0]        dz;
  logic [39:0]        dz_round;
  logic [4:0]         dmask;
  logic [4:0]         dsym;
  logic               dsym_end;
  logic [2:0]         dsf;
  logic [3:0]         dzs;
  logic [39:0]        shifted;
  logic [15:0]        soft_value;

  assign dsf      = user_sf[duser];
  assign dzs      = user_zshift[duser];
  assign dmask    = 5'((1 << dsf) - 1);
  assign dsym_end = (snap_round & dmask) == dmask;
  assign dsym     = snap_round >> dsf;
  assign shifted  = $signed(dz_round) >>> dzs;

  always_comb begin
    if ($signed(shifted) > 40'sd32767) begin
      soft_value = 16'sd32767;
    end else if ($signed(shifted) < -40'sd32767) begin
      soft_value = -16'sd32767;
    end else begin
      soft_value = shifted[15:0];
    end
  end

  always_ff @(posedge decide_clk or negedge rst_n) begin
    if (!rst_n) begin
      dstate    <= D_IDLE;
      duser     <= '0;
      dz        <= '0;
      dz_round  <= '0;
      dec       <= '0;
      push_req  <= 1'b0;
      push_data <= '0;
    end else begin
      case (dstate)
        D_IDLE: begin
          if (snap_go) begin
            duser  <= '0;
            dstate <= D_CHECK;
          end
        end
        D_CHECK: begin
          dz <= z_snap[duser];
          if (dsym_end) begin
            dec[duser][dsym] <= z_snap[duser][39];
            dstate           <= (stage2 && user_send[duser]) ? D_ROUND : D_CHECK;
          end
          if (!(dsym_end && stage2 && user_send[duser])) begin
            if (duser == 2'(USERS - 1)) begin
              dstate <= D_IDLE;
            end else begin
              duser <= duser + 2'd1;
            end
          end
        end
        D_ROUND: begin
          dz_round <= dz + ((dzs == 4'd0) ? 40'd0 : (40'd1 << (dzs - 4'd1)));
          dstate   <= D_SHIFT;
        end
        D_SHIFT: begin
          push_req  <= 1'b1;
          push_data <= {block[6:0], eng_id, duser, dsym, soft_value};
          dstate    <= D_PUSH;
        end
        D_PUSH: begin
          if (push_gnt) begin
            push_req <= 1'b0;
            if (duser == 2'(USERS - 1)) begin
              dstate <= D_IDLE;
            end else begin
              duser  <= duser + 2'd1;
              dstate <= D_CHECK;
            end
          end
        end
        default: begin
          dstate <= D_IDLE;
        end
      endcase
    end
  end

  assign dpcch_valid = m2_dpcch;
  assign dpcch_user  = m2_user;
  assign dpcch_prod  = m2_prod;

  assign busy = lane_valid || m0_valid || m1_valid || m2_en || m2_end || snap_go
             || (dstate != D_IDLE);

  assign control_enable = pass_busy || lane_valid || m0_valid || m1_valid || m2_en || m2_dpcch
                       || m2_end || snap_go || !rst_n;
  assign m0_enable      = lane_valid || !rst_n;
  assign m1_enable      = m0_valid || !rst_n;
  assign m2_enable      = m1_valid || !rst_n;
  assign sum_enable     = m2_en || m2_end || !rst_n;
  assign snap_enable    = m2_end || !rst_n;
  assign decide_enable  = pass_busy || snap_go || (dstate != D_IDLE) || !rst_n;

  logic unused_ctx;
  assign unused_ctx = ^{block[11:7], w_data[63:48], seg_ctx[39:37], seg_ctx[31:26], seg_ctx[23], seg_ctx[21:7], seg_ctx[3:0]};

endmodule
