// =============================================================================
// eng_cfg.sv
// Shadow registers, block configuration sets and latency monitor
// =============================================================================

module eng_cfg #(
  parameter int FINGERS = 8,
  parameter int USERS   = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        reg_valid,
  input  logic                        reg_write,
  input  logic [7:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  input  logic                        ctl_strobe,
  input  logic [11:0]                 ctl_block,

  // Set of the block that a stage 1 is about to open
  input  logic [11:0]                 set_block,
  output logic [FINGERS-1:0][10:0]    set_finger,
  output logic [USERS-1:0][15:0]      set_ctrl,
  output logic [USERS-1:0][23:0]      set_code,
  output logic [USERS-1:0][19:0]      set_pilot,
  output logic [USERS-1:0][11:0]      set_frame,
  output logic [USERS-1:0]            set_mark,

  input  logic                        symbol_drop,

  input  logic                        bank_req_valid,
  input  logic [11:0]                 bank_req_addr,
  input  logic                        bank_rsp_valid
);

  localparam int SET_BITS = FINGERS*11 + USERS*(16+24+20+12+1);

  // ---------------------------------------------------------------------------
  // Shadow registers
  // ---------------------------------------------------------------------------

  logic [FINGERS-1:0][10:0] sh_finger;
  logic [USERS-1:0][15:0]   sh_ctrl;
  logic [USERS-1:0][23:0]   sh_code;
  logic [USERS-1:0][19:0]   sh_pilot;
  logic [USERS-1:0][11:0]   sh_frame;
  logic [USERS-1:0]         mark_acc;
  logic                     commit_pending;
  logic                     drop_flag;

  logic                     wr;
  logic                     rd;
  logic [USERS-1:0]         mark_now;

  assign wr = reg_valid && reg_write;
  assign rd = reg_valid && !reg_write;

  always_comb begin
    mark_now = '0;
    for (int f = 0; f < FINGERS; f++) begin
      if (wr && reg_addr == 8'(f)) begin
        for (int u = 0; u < USERS; u++) begin
          if (sh_finger[f][9:8] == 2'(u) || reg_wdata[9:8] == 2'(u)) begin
            mark_now[u] = 1'b1;
          end
        end
      end
    end
    for (int u = 0; u < USERS; u++) begin
      if (wr && reg_addr[7:2] == 6'(16 + u)) begin
        mark_now[u] = 1'b1;
      end
    end
  end

  // Commit marks and drop flag, open in idle cycles too, because after a core
  // reset the first strobes come before any pass
  logic status_enable;
  logic status_clk;

  assign status_enable = wr || ctl_strobe || symbol_drop || !rst_n;

  eddy_clock_gate u_gate_status (
    .clk      (clk),
    .enable   (status_enable),
    .scan_en  (scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_acc       <= '0;
      commit_pending <= 1'b0;
      drop_flag      <= 1'b0;
    end else begin
      if (ctl_strobe && commit_pending) begin
        mark_acc <= mark_now;
      end else begin
        mark_acc <= mark_acc | mark_now;
      end

      if (wr && reg_addr == 8'h80) begin
        commit_pending <= 1'b1;
      end else if (ctl_strobe) begin
        commit_pending <= 1'b0;
      end

      if (symbol_drop) begin
        drop_flag <= 1'b1;
      end else if (wr && reg_addr == 8'h81 && reg_wdata[1]) begin
        drop_flag <= 1'b0;
      end
    end
  end

  // Shadow registers, one clock gate per register
  for (genvar f = 0; f < FINGERS; f++) begin : g_finger
    logic finger_clk;

    eddy_clock_gate u_gate (
      .clk      (clk),
      .enable   (wr && reg_addr == 8'(f)),
      .scan_en  (scan_en),
      .gated_clk(finger_clk)
    );

    always_ff @(posedge finger_clk or negedge rst_n) begin
      if (!rst_n) begin
        sh_finger[f] <= '0;
      end else begin
        sh_finger[f] <= {reg_wdata[15], reg_wdata[9:0]};
      end
    end
  end

  for (genvar u = 0; u < USERS; u++) begin : g_user
    logic [3:0] user_clk;

    for (genvar r = 0; r < 4; r++) begin : g_reg
      eddy_clock_gate u_gate (
        .clk      (clk),
        .enable   (wr && reg_addr == 8'(64 + 4*u + r)),
        .scan_en  (scan_en),
        .gated_clk(user_clk[r])
      );
    end

    always_ff @(posedge user_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        sh_ctrl[u] <= '0;
      end else begin
        sh_ctrl[u] <= {reg_wdata[31], reg_wdata[15:4], reg_wdata[2:0]};
      end
    end

    always_ff @(posedge user_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        sh_code[u] <= '0;
      end else begin
        sh_code[u] <= reg_wdata[23:0];
      end
    end

    always_ff @(posedge user_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        sh_pilot[u] <= '0;
      end else begin
        sh_pilot[u] <= {reg_wdata[25:16], reg_wdata[9:0]};
      end
    end

    always_ff @(posedge user_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        sh_frame[u] <= '0;
      end else begin
        sh_frame[u] <= reg_wdata[11:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Waiting sets, taken at the strobe
  // ---------------------------------------------------------------------------

  logic [SET_BITS-1:0] shadow_set;
  logic [SET_BITS-1:0] set_new;
  logic [SET_BITS-1:0] set_old;
  logic [11:0]         tag_new;
  logic [SET_BITS-1:0] set_sel;
  logic [SET_BITS-1:0] set_repeat;

  assign shadow_set = {mark_acc, sh_frame, sh_pilot, sh_code, sh_ctrl, sh_finger};

  // A strobe without a commit repeats the last set without its marks
  assign set_repeat = {{USERS{1'b0}}, set_new[SET_BITS-USERS-1:0]};

  logic set_clk;

  eddy_clock_gate u_gate_set (
    .clk      (clk),
    .enable   (ctl_strobe),
    .scan_en  (scan_en),
    .gated_clk(set_clk)
  );

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_new <= '0;
      set_old <= '0;
      tag_new <= '0;
    end else begin
      set_old <= set_new;
      set_new <= commit_pending ? shadow_set : set_repeat;
      tag_new <= ctl_block;
    end
  end

  assign set_sel = (tag_new == set_block) ? set_new : set_old;

  assign {set_mark, set_frame, set_pilot, set_code, set_ctrl, set_finger} = set_sel;

  // ---------------------------------------------------------------------------
  // Latency monitor
  // ---------------------------------------------------------------------------

  logic [3:0]           cycle;
  logic [7:0][6:0]      pending;
  logic [2:0]           pend_wr;
  logic [2:0]           pend_rd;
  logic [7:0][3:0]      lat_min;
  logic [7:0][3:0]      lat_max;
  logic [3:0]           distance;
  logic [2:0]           rsp_bank;

  assign rsp_bank = pending[pend_rd][6:4];
  assign distance = cycle - pending[pend_rd][3:0] + 4'd1;

  // The cycle count only runs while a request is out, which keeps every
  // distance as it was with a free-running count
  logic monitor_enable;
  logic request_enable;
  logic response_enable;
  logic monitor_clk;
  logic request_clk;
  logic response_clk;

  assign monitor_enable  = bank_req_valid || bank_rsp_valid || (pend_wr != pend_rd) || !rst_n;
  assign request_enable  = bank_req_valid || !rst_n;
  assign response_enable = bank_rsp_valid || !rst_n;

  eddy_clock_gate u_gate_monitor (
    .clk      (clk),
    .enable   (monitor_enable),
    .scan_en  (scan_en),
    .gated_clk(monitor_clk)
  );

  eddy_clock_gate u_gate_request (
    .clk      (clk),
    .enable   (request_enable),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  eddy_clock_gate u_gate_response (
    .clk      (clk),
    .enable   (response_enable),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge monitor_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle   <= '0;
      pend_wr <= '0;
      pend_rd <= '0;
    end else begin
      cycle <= cycle + 4'd1;
      if (bank_req_valid) begin
        pend_wr <= pend_wr + 3'd1;
      end
      if (bank_rsp_valid) begin
        pend_rd <= pend_rd + 3'd1;
      end
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending[pend_wr] <= {bank_req_addr[3:1], cycle};
    end
  end

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      lat_min <= {8{4'hf}};
      lat_max <= '0;
    end else begin
      if (distance < lat_min[rsp_bank]) begin
        lat_min[rsp_bank] <= distance;
      end
      if (distance > lat_max[rsp_bank]) begin
        lat_max[rsp_bank] <= distance;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int f = 0; f < FINGERS; f++) begin
      if (reg_addr == 8'(f)) begin
        read_value = {16'd0, sh_finger[f][10], 5'd0, sh_finger[f][9:0]};
      end
    end
    for (int u = 0; u < USERS; u++) begin
      if (reg_addr == 8'(64 + 4*u)) begin
        read_value = {sh_ctrl[u][15], 15'd0, sh_ctrl[u][14:3], 1'b0, sh_ctrl[u][2:0]};
      end
      if (reg_addr == 8'(65 + 4*u)) begin
        read_value = {8'd0, sh_code[u]};
      end
      if (reg_addr == 8'(66 + 4*u)) begin
        read_value = {6'd0, sh_pilot[u][19:10], 6'd0, sh_pilot[u][9:0]};
      end
      if (reg_addr == 8'(67 + 4*u)) begin
        read_value = {20'd0, sh_frame[u]};
      end
    end
    if (reg_addr == 8'h81) begin
      read_value = {30'd0, drop_flag, commit_pending};
    end
    for (int b = 0; b < 8; b++) begin
      if (reg_addr == 8'(144 + b)) begin
        read_value = {20'd0, lat_max[b], 4'd0, lat_min[b]};
      end
    end
  end

  logic bus_enable;
  logic bus_clk;

  assign bus_enable = reg_valid || reg_ack || !rst_n;

  eddy_clock_gate u_gate_bus (
    .clk      (clk),
    .enable   (bus_enable),
    .scan_en  (scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= reg_valid;
      reg_rdata <= rd ? read_value : 32'd0;
    end
  end

  logic unused_bits;
  assign unused_bits = ^{reg_wdata[30:26], bank_req_addr[11:4], bank_req_addr[0]};

endmodule
