// =============================================================================
// eng_despread.sv
// Finger-chip despreading into the rotating accumulator file
// =============================================================================

module eng_despread #(
  parameter int FINGERS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              pass_busy,
  output logic              active,

  // Issue tag, in the cycle of the bank request
  input  logic              tag_seg,
  input  logic              tag_part,
  input  logic              tag_first,
  input  logic              tag_last,
  input  logic              tag_s1_neg,
  input  logic              tag_s2_neg,
  input  logic              tag_cd_neg,
  input  logic [39:0]       tag_ctx,

  input  logic              h1_valid,
  input  logic [63:0]       h1_data,
  input  logic [63:0]       g1_data,
  output logic [7:0]        beta,

  input  logic              bank_rsp_valid,
  input  logic [63:0]       bank_rsp_data,

  input  logic              rot_tail,

  output logic [319:0]      tail,
  output logic              seg_done,
  output logic [39:0]       seg_ctx
);

  localparam int LAT = 5;

  // Every sum stays within +-130,560 (256 chips of 256 plus an add-back of
  // 512 x 127), so 18 bits hold it exactly
  localparam int ACC = 18;

  // ---------------------------------------------------------------------------
  // Tag pipeline, aligned with the data register
  // ---------------------------------------------------------------------------

  logic [LAT-1:0][6:0] tag_pipe;
  logic [63:0]       sample;
  logic [LAT-1:0]    tag_valid;

  always_comb begin
    for (int i = 0; i < LAT; i++) begin
      tag_valid[i] = tag_pipe[i][6];
    end
  end

  // Pipeline gates
  logic pipe_enable;
  logic sample_enable;
  logic product_enable;
  logic pipe_clk;
  logic sample_clk;
  logic product_clk;

  eddy_clock_gate u_gate_pipe (
    .clk      (clk),
    .enable   (pipe_enable),
    .scan_en  (scan_en),
    .gated_clk(pipe_clk)
  );

  eddy_clock_gate u_gate_sample (
    .clk      (clk),
    .enable   (sample_enable),
    .scan_en  (scan_en),
    .gated_clk(sample_clk)
  );

  eddy_clock_gate u_gate_product (
    .clk      (clk),
    .enable   (product_enable),
    .scan_en  (scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_pipe <= '0;
    end else begin
      tag_pipe[0] <= {tag_seg, tag_part, tag_first, tag_last, tag_s1_neg, tag_s2_neg, tag_cd_neg};
      for (int i = 1; i < LAT; i++) begin
        tag_pipe[i] <= tag_pipe[i-1];
      end
    end
  end

  // Only a tagged response reaches the sums
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= bank_rsp_data;
    end
  end

  // The sample register holds the response of the request four stages back
  logic       d_seg;
  logic       d_part;
  logic       d_first;
  logic       d_last;
  logic       d_s1_neg;
  logic       d_s2_neg;
  logic       d_cd_neg;

  assign {d_seg, d_part, d_first, d_last, d_s1_neg, d_s2_neg, d_cd_neg} = tag_pipe[LAT-1];

  // ---------------------------------------------------------------------------
  // Despread product
  // ---------------------------------------------------------------------------

  logic [7:0][9:0] prod;
  logic            p_seg;
  logic            p_part;
  logic            p_first;
  logic            p_last;
  logic            p_cd_neg;

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      prod <= '0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        prod[2*a]   <= (d_s1_neg ? -10'($signed(sample[16*a +: 8]))   : 10'($signed(sample[16*a +: 8])))
                     + (d_s2_neg ? -10'($signed(sample[16*a+8 +: 8])) : 10'($signed(sample[16*a+8 +: 8])));
        prod[2*a+1] <= (d_s1_neg ? -10'($signed(sample[16*a+8 +: 8])) : 10'($signed(sample[16*a+8 +: 8])))
                     - (d_s2_neg ? -10'($signed(sample[16*a +: 8]))   : 10'($signed(sample[16*a +: 8])));
      end
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      p_seg    <= 1'b0;
      p_part   <= 1'b0;
      p_first  <= 1'b0;
      p_last   <= 1'b0;
      p_cd_neg <= 1'b0;
    end else begin
      p_seg    <= d_seg;
      p_part   <= d_part && d_seg;
      p_first  <= d_first;
      p_last   <= d_last;
      p_cd_neg <= d_cd_neg;
    end
  end

  // ---------------------------------------------------------------------------
  // Segment context and stage-1 amplitudes for the add-back
  // ---------------------------------------------------------------------------

  logic [39:0] ctx_issue;
  logic [39:0] ctx_acc;
  logic [63:0] g1;
  logic [63:0] h1;

  logic ctx_clk;
  logic h1_clk;
  logic first_clk;
  logic last_clk;
  logic first_enable;
  logic last_enable;

  assign first_enable = (p_seg && p_first) || !rst_n;
  assign last_enable  = (p_seg && p_last) || !rst_n;

  eddy_clock_gate u_gate_first (
    .clk      (clk),
    .enable   (first_enable),
    .scan_en  (scan_en),
    .gated_clk(first_clk)
  );

  eddy_clock_gate u_gate_last (
    .clk      (clk),
    .enable   (last_enable),
    .scan_en  (scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_acc <= '0;
    end else begin
      ctx_acc <= ctx_issue;
    end
  end

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_ctx <= '0;
    end else begin
      seg_ctx <= ctx_acc;
    end
  end

  eddy_clock_gate u_gate_ctx (
    .clk      (clk),
    .enable   (tag_first),
    .scan_en  (scan_en),
    .gated_clk(ctx_clk)
  );

  eddy_clock_gate u_gate_h1 (
    .clk      (clk),
    .enable   (h1_valid),
    .scan_en  (scan_en),
    .gated_clk(h1_clk)
  );

  always_ff @(posedge ctx_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_issue <= '0;
    end else begin
      ctx_issue <= tag_ctx;
    end
  end

  always_ff @(posedge h1_clk or negedge rst_n) begin
    if (!rst_n) begin
      h1 <= '0;
      g1 <= '0;
    end else begin
      h1 <= h1_data;
      g1 <= g1_data;
    end
  end

  assign beta = ctx_issue[15:8];

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------

  logic [16*ACC-1:0]              head;
  logic [FINGERS-1:1][16*ACC-1:0] body;
  logic [16*ACC-1:0]              acc_new;
  logic [7:0][ACC-1:0]            base_d;
  logic [7:0][ACC-1:0]            base_c;
  logic [7:0][ACC-1:0]            add_d;
  logic [7:0][ACC-1:0]            add_c;
  logic [4:0]                shift;
  logic                      init;
  logic                      c_stage2;
  logic                      c_a1_neg;
  logic                      c_c1_neg;
  logic                      c_sym_start;
  logic                      c_round0;

  assign c_stage2    = ctx_issue[7];
  assign c_a1_neg    = ctx_issue[19];
  assign c_c1_neg    = ctx_issue[20];
  assign c_sym_start = ctx_issue[21];
  assign c_round0    = ctx_issue[23];
  assign shift       = 5'd4 + {2'd0, ctx_issue[18:16]};
  assign init        = p_seg && p_first;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      add_d[l] = ACC'($signed(g1[8*l +: 8])) <<< shift;
      if (c_a1_neg) begin
        add_d[l] = -add_d[l];
      end
    end
    for (int a = 0; a < 4; a++) begin
      add_c[2*a]   = ACC'($signed(h1[16*a+8 +: 8])) <<< 9;
      add_c[2*a+1] = ACC'($signed(h1[16*a +: 8])) <<< 9;
      if (!c_c1_neg) begin
        add_c[2*a] = -add_c[2*a];
      end else begin
        add_c[2*a+1] = -add_c[2*a+1];
      end
    end
    for (int l = 0; l < 8; l++) begin
      if (init && c_sym_start) begin
        base_d[l] = c_stage2 ? add_d[l] : ACC'(0);
      end else begin
        base_d[l] = head[ACC*l +: ACC];
      end
      if (init && c_round0) begin
        base_c[l] = c_stage2 ? add_c[l] : ACC'(0);
      end else begin
        base_c[l] = head[8*ACC + ACC*l +: ACC];
      end
      acc_new[ACC*l +: ACC]         = base_d[l];
      acc_new[8*ACC + ACC*l +: ACC] = base_c[l];
      if (p_part) begin
        acc_new[ACC*l +: ACC]         = base_d[l] + (p_cd_neg ? -ACC'($signed(prod[l])) : ACC'($signed(prod[l])));
        acc_new[8*ACC + ACC*l +: ACC] = base_c[l] + ACC'($signed(prod[l]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulator file, gated by finger
  // ---------------------------------------------------------------------------

  logic rotate;
  logic head_enable;
  logic head_clk;
  logic body_clk;

  assign rotate      = (p_seg && p_last) || rot_tail;
  assign head_enable = p_seg || rot_tail;

  eddy_clock_gate u_gate_head (
    .clk      (clk),
    .enable   (head_enable),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  eddy_clock_gate u_gate_body (
    .clk      (clk),
    .enable   (rotate),
    .scan_en  (scan_en),
    .gated_clk(body_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= rotate ? body[1] : acc_new;
    end
  end

  always_ff @(posedge body_clk or negedge rst_n) begin
    if (!rst_n) begin
      body <= '0;
    end else begin
      for (int f = 1; f < FINGERS - 1; f++) begin
        body[f] <= body[f+1];
      end
      body[FINGERS-1] <= acc_new;
    end
  end

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      tail[20*l +: 20] = 20'($signed(body[FINGERS-1][ACC*l +: ACC]));
    end
  end

  assign pipe_enable    = pass_busy || tag_seg || (tag_valid != '0) || p_seg || seg_done || !rst_n;
  assign sample_enable  = bank_rsp_valid || !rst_n;
  assign product_enable = d_seg || !rst_n;
  assign active         = (tag_valid != '0) || p_seg || seg_done;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_done <= 1'b0;
    end else begin
      seg_done <= p_seg && p_last;
    end
  end

endmodule
