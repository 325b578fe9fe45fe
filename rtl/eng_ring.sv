// =============================================================================
// eng_ring.sv
// Regeneration ring with read-add-write and drain
// =============================================================================

module eng_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pass_busy,
  output logic         active,

  input  logic         pass_start,

  // Respread operation, already registered by the respread
  input  logic         op_valid,
  input  logic [8:0]   op_pos,
  input  logic [63:0]  op_new,
  input  logic [63:0]  op_old,
  input  logic         op_change,

  input  logic [5:0]   rounds_issued,
  input  logic [7:0]   dmin,
  output logic         drain_want,
  output logic [9:0]   drain_front,

  output logic         regen_valid,
  input  logic         regen_ready,
  output logic [127:0] regen_data
);

  localparam int DEPTH = 4;

  function automatic logic [7:0] sat8(input logic signed [9:0] x);
    if (x > 10'sd127) begin
      return 8'sd127;
    end else if (x < -10'sd127) begin
      return -8'sd127;
    end
    return x[7:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Drain issue
  // ---------------------------------------------------------------------------

  logic [9:0]        drain_pos;
  logic              drain_active;
  logic [29:0]       rounds_pipe;
  logic [5:0]        rounds_done;
  logic [10:0]       written_limit;
  logic              drain_ok;
  logic [2:0]        credits;
  logic              beat_issue;
  logic [1:0]        alloc_ptr;
  logic              beat_pop;

  assign rounds_done   = rounds_pipe[29:24];
  assign written_limit = {3'd0, dmin} + {2'd0, rounds_done[4:0], 4'd0} + {1'b0, rounds_done[5], 9'd0};
  assign drain_ok      = drain_active && (rounds_done[5] || ({1'b0, drain_pos} + 11'd1 < written_limit))
                       && (drain_pos < 10'd768);
  assign drain_want    = drain_ok && (credits < 3'(DEPTH));
  assign beat_issue    = drain_want;

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------

  logic [511:0]      written;
  logic              a_read;
  logic [8:0]        a_addr;

  logic              s1_op;
  logic              s1_drain;
  logic [8:0]        s1_pos;
  logic              s1_flag;
  logic              s1_flag_b;
  logic [7:0][8:0]   s1_delta;
  logic [1:0]        s1_idx;

  logic              s2_op;
  logic              s2_drain;
  logic [8:0]        s2_pos;
  logic              s2_flag;
  logic              s2_flag_b;
  logic [7:0][8:0]   s2_delta;
  logic [1:0]        s2_idx;
  logic [63:0]       a_data;

  logic              s3_op;
  logic [8:0]        s3_pos;
  logic [63:0]       s3_sum;
  logic              s3_drain;
  logic [8:0]        s3_dpos;
  logic              s3_flag_b;
  logic [1:0]        s3_idx;

  logic              s4_op;
  logic [8:0]        s4_pos;
  logic [63:0]       s4_sum;
  logic              s4_drain;
  logic              s4_flag;
  logic [1:0]        s4_idx;

  logic              s5_op;
  logic [8:0]        s5_pos;
  logic [63:0]       s5_sum;
  logic              s5_drain;
  logic              s5_flag;
  logic [1:0]        s5_idx;
  logic [63:0]       b_data;

  logic              dr_valid;
  logic [8:0]        dr_pos;
  logic [1:0]        dr_idx;

  // Port A carries the respread read or, in a bubble, the drain's even position
  assign a_read = op_valid || dr_valid;
  assign a_addr = op_valid ? op_pos : dr_pos;

  // ---------------------------------------------------------------------------
  // Written flags
  // ---------------------------------------------------------------------------

  // A drain beat clears both positions of its pair when port A reads the even
  // one. No respread write can reach the odd position before port B reads it,
  // so its flag is taken at the same time.
  logic [255:0] written_even;
  logic [255:0] written_odd;
  logic         flag_even;
  logic         flag_odd;
  logic         flag_a;

  always_comb begin
    for (int p = 0; p < 256; p++) begin
      written_even[p] = written[2*p];
      written_odd[p]  = written[2*p+1];
    end
  end

  assign flag_even = written_even[a_addr[8:1]];
  assign flag_odd  = written_odd[a_addr[8:1]];
  assign flag_a    = a_addr[0] ? flag_odd : flag_even;

  // Flags in groups of 32 positions, each clocked only when a flag of its
  // group is set or cleared
  for (genvar g = 0; g < 16; g++) begin : g_flag
    logic        flag_enable;
    logic        flag_clk;
    logic [31:0] flags;

    assign written[32*g +: 32] = flags;

    assign flag_enable = (op_valid && op_pos[8:5] == 4'(g)) || (dr_valid && dr_pos[8:5] == 4'(g))
                      || !rst_n;

    eddy_clock_gate u_gate (
      .clk      (clk),
      .enable   (flag_enable),
      .scan_en  (scan_en),
      .gated_clk(flag_clk)
    );

    always_ff @(posedge flag_clk or negedge rst_n) begin
      if (!rst_n) begin
        flags <= '0;
      end else begin
        for (int p = 0; p < 32; p++) begin
          if (op_valid && op_pos == 9'(32*g + p)) begin
            flags[p] <= 1'b1;
          end else if (dr_valid && dr_pos[8:1] == 8'((32*g + p) / 2)) begin
            flags[p] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SRAMs, antennas 0-1 and 2-3
  // ---------------------------------------------------------------------------

  logic        b_enable;
  logic        b_write;
  logic [8:0]  b_addr;
  logic [63:0] a_rdata;
  logic [63:0] b_rdata;

  assign b_enable = s3_op || s3_drain;
  assign b_write  = s3_op;
  assign b_addr   = s3_op ? s3_pos : s3_dpos;

  eddy_sram_ring u_sram_lo (
    .clk     (clk),
    .a_read  (a_read),
    .a_addr  (a_addr),
    .a_rdata (a_rdata[31:0]),
    .b_enable(b_enable),
    .b_write (b_write),
    .b_addr  (b_addr),
    .b_wdata (s3_sum[31:0]),
    .b_rdata (b_rdata[31:0])
  );

  eddy_sram_ring u_sram_hi (
    .clk     (clk),
    .a_read  (a_read),
    .a_addr  (a_addr),
    .a_rdata (a_rdata[63:32]),
    .b_enable(b_enable),
    .b_write (b_write),
    .b_addr  (b_addr),
    .b_wdata (s3_sum[63:32]),
    .b_rdata (b_rdata[63:32])
  );

  // ---------------------------------------------------------------------------
  // Add with forwarding
  // ---------------------------------------------------------------------------

  logic [63:0] base;
  logic [63:0] sum;

  always_comb begin
    if (s3_op && s3_pos == s2_pos) begin
      base = s3_sum;
    end else if (s4_op && s4_pos == s2_pos) begin
      base = s4_sum;
    end else if (s5_op && s5_pos == s2_pos) begin
      base = s5_sum;
    end else if (s2_flag) begin
      base = a_data;
    end else begin
      base = '0;
    end
    for (int l = 0; l < 8; l++) begin
      sum[8*l +: 8] = sat8(10'($signed(base[8*l +: 8])) + 10'($signed(s2_delta[l])));
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic       control_enable;
  logic [5:1] stage_enable;
  logic       control_clk;
  logic [5:1] stage_clk;

  // Each stage's data loads only behind a valid operation or drain read
  assign control_enable  = pass_busy || active || !rst_n;
  assign stage_enable[1] = a_read || !rst_n;
  assign stage_enable[2] = s1_op || s1_drain || !rst_n;
  assign stage_enable[3] = s2_op || s2_drain || !rst_n;
  assign stage_enable[4] = s3_op || s3_drain || !rst_n;
  assign stage_enable[5] = s4_op || s4_drain || !rst_n;

  eddy_clock_gate u_gate_control (
    .clk      (clk),
    .enable   (control_enable),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  for (genvar k = 1; k <= 5; k++) begin : g_stage
    eddy_clock_gate u_gate (
      .clk      (clk),
      .enable   (stage_enable[k]),
      .scan_en  (scan_en),
      .gated_clk(stage_clk[k])
    );
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_op    <= 1'b0;
      s1_drain <= 1'b0;
      s2_op    <= 1'b0;
      s2_drain <= 1'b0;
      s3_op    <= 1'b0;
      s3_drain <= 1'b0;
      s4_op    <= 1'b0;
      s4_drain <= 1'b0;
      s5_op    <= 1'b0;
      s5_drain <= 1'b0;
    end else begin
      s1_op    <= op_valid;
      s1_drain <= dr_valid;
      s2_op    <= s1_op;
      s2_drain <= s1_drain;
      s3_op    <= s2_op;
      s3_drain <= s2_drain;
      s4_op    <= s3_op;
      s4_drain <= s3_drain;
      s5_op    <= s4_op;
      s5_drain <= s4_drain;
    end
  end

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      s1_pos    <= '0;
      s1_flag   <= 1'b0;
      s1_flag_b <= 1'b0;
      s1_delta  <= '0;
      s1_idx    <= '0;
    end else begin
      s1_pos    <= a_addr;
      s1_flag   <= flag_a;
      s1_flag_b <= flag_odd;
      for (int l = 0; l < 8; l++) begin
        s1_delta[l] <= 9'($signed(op_new[8*l +: 8]))
                     - (op_change ? 9'($signed(op_old[8*l +: 8])) : 9'd0);
      end
      s1_idx    <= dr_idx;
    end
  end

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      a_data    <= '0;
      s2_pos    <= '0;
      s2_flag   <= 1'b0;
      s2_flag_b <= 1'b0;
      s2_delta  <= '0;
      s2_idx    <= '0;
    end else begin
      a_data    <= a_rdata;
      s2_pos    <= s1_pos;
      s2_flag   <= s1_flag;
      s2_idx    <= s1_idx;
      s2_flag_b <= s1_flag_b;
      s2_delta  <= s1_delta;
    end
  end

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      s3_pos    <= '0;
      s3_sum    <= '0;
      s3_dpos   <= '0;
      s3_flag_b <= 1'b0;
      s3_idx    <= '0;
    end else begin
      s3_pos    <= s2_pos;
      s3_sum    <= sum;
      s3_dpos   <= s2_pos + 9'd1;
      s3_flag_b <= s2_flag_b;
      s3_idx    <= s2_idx;
    end
  end

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      s4_pos  <= '0;
      s4_sum  <= '0;
      s4_flag <= 1'b0;
      s4_idx  <= '0;
    end else begin
      s4_pos  <= s3_pos;
      s4_sum  <= s3_sum;
      s4_flag <= s3_flag_b;
      s4_idx  <= s3_idx;
    end
  end

  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      b_data  <= '0;
      s5_pos  <= '0;
      s5_sum  <= '0;
      s5_flag <= 1'b0;
      s5_idx  <= '0;
    end else begin
      b_data  <= b_rdata;
      s5_pos  <= s4_pos;
      s5_sum  <= s4_sum;
      s5_flag <= s4_flag;
      s5_idx  <= s4_idx;
    end
  end

  // ---------------------------------------------------------------------------
  // Drain state
  // ---------------------------------------------------------------------------

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pos   <= '0;
      drain_active <= 1'b0;
      drain_front <= '0;
      rounds_pipe <= '0;
      dr_valid    <= 1'b0;
      dr_pos      <= '0;
      dr_idx      <= '0;
      alloc_ptr   <= '0;
    end else begin
      rounds_pipe <= pass_start ? 30'd0 : {rounds_pipe[23:0], rounds_issued};
      dr_valid    <= beat_issue;
      if (beat_issue) begin
        dr_pos    <= drain_pos[8:0];
        dr_idx    <= alloc_ptr;
        alloc_ptr <= alloc_ptr + 2'd1;
      end
      if (pass_start) begin
        drain_pos    <= '0;
        drain_front  <= '0;
        drain_active <= 1'b1;
      end else begin
        if (beat_issue) begin
          drain_pos <= drain_pos + 10'd2;
          if (drain_pos == 10'd766) begin
            drain_active <= 1'b0;
          end
        end
        if (s3_drain) begin
          drain_front <= drain_front + 10'd2;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat buffer and output register
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][127:0] beat;
  logic [DEPTH-1:0]        beat_full;
  logic [1:0]              head_ptr;
  logic                    out_load;
  logic                    out_clk;

  assign beat_pop = regen_valid && regen_ready;
  assign out_load = beat_full[head_ptr] && (!regen_valid || regen_ready);

  for (genvar k = 0; k < DEPTH; k++) begin : g_beat
    logic even_clk;
    logic odd_clk;

    eddy_clock_gate u_gate_even (
      .clk      (clk),
      .enable   (s2_drain && s2_idx == 2'(k)),
      .scan_en  (scan_en),
      .gated_clk(even_clk)
    );

    eddy_clock_gate u_gate_odd (
      .clk      (clk),
      .enable   (s5_drain && s5_idx == 2'(k)),
      .scan_en  (scan_en),
      .gated_clk(odd_clk)
    );

    always_ff @(posedge even_clk or negedge rst_n) begin
      if (!rst_n) begin
        beat[k][63:0] <= '0;
      end else begin
        beat[k][63:0] <= s2_flag ? a_data : 64'd0;
      end
    end

    always_ff @(posedge odd_clk or negedge rst_n) begin
      if (!rst_n) begin
        beat[k][127:64] <= '0;
      end else begin
        beat[k][127:64] <= s5_flag ? b_data : 64'd0;
      end
    end
  end

  eddy_clock_gate u_gate_out (
    .clk      (clk),
    .enable   (out_load),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      regen_data <= '0;
    end else begin
      regen_data <= beat[head_ptr];
    end
  end

  assign active = drain_active || dr_valid || op_valid || s1_op || s1_drain || s2_op || s2_drain
               || s3_op || s3_drain || s4_op || s4_drain || s5_op || s5_drain
               || (beat_full != '0) || regen_valid || (credits != '0);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_full   <= '0;
      head_ptr    <= '0;
      credits     <= '0;
      regen_valid <= 1'b0;
    end else begin
      if (s5_drain) begin
        beat_full[s5_idx] <= 1'b1;
      end
      if (out_load) begin
        beat_full[head_ptr] <= 1'b0;
        head_ptr            <= head_ptr + 2'd1;
        regen_valid         <= 1'b1;
      end else if (beat_pop) begin
        regen_valid <= 1'b0;
      end
      credits <= credits + 3'(beat_issue) - 3'(out_load);
    end
  end

endmodule
