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
  input  logic                        pass_busy,

  input  logic                        reg_valid,
  input  logic                        reg_write,
  input  logic [7:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  input  logic                        ctl_strobe,
  input  logic [11:0]                 ctl_block,

  // Set of the block that a stage 1 is about to open
  input  logic                        ctl_pass_start,
  input  logic                        ctl_pass_b,
  input  logic [11:0]                 set_block,
  input  logic                        set_after_drop,
  output logic [1:0]                  set_slot,
  output logic                        set_valid,
  output logic [USERS-1:0]            set_mark,
  output logic [USERS-1:0]            set_carry,
  output logic [USERS-1:0]            set_drop_enable,

  // Copy of a committed set into the state SRAM
  output logic                        copy_req,
  output logic [7:0]                  copy_addr,
  output logic [63:0]                 copy_wdata,
  input  logic                        copy_gnt,
  output logic                        copy_busy,

  input  logic                        symbol_drop,

  input  logic                        bank_req_valid,
  input  logic [11:0]                 bank_req_addr,
  input  logic                        bank_rsp_valid
);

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
  // Waiting sets, three slots of four words in the state SRAM
  // ---------------------------------------------------------------------------

  // COMMIT copies the shadow set into the pending slot, which the next strobe
  // makes the new set. A strobe without a commit repeats the new set without
  // its marks, so only the slot numbers, marks and valid bits move. A late
  // period may start after the strobe of block m+2, so three sets wait.
  logic [3:0][63:0]     set_word;
  logic [1:0]           slot_new;
  logic [1:0]           slot_old;
  logic [1:0]           slot_older;
  logic [1:0]           slot_pend;
  logic [1:0]           slot_free;
  logic                 valid_new;
  logic                 valid_old;
  logic                 valid_older;
  logic [USERS-1:0]     mark_new;
  logic [USERS-1:0]     mark_old;
  logic [USERS-1:0]     mark_older;
  logic [USERS-1:0]     mark_gone;
  logic [USERS-1:0]     enable_new;
  logic [USERS-1:0]     enable_old;
  logic [USERS-1:0]     enable_older;
  logic [USERS-1:0]     enable_gone;
  logic [USERS-1:0]     enable_shadow;
  logic [11:0]          tag_new;
  logic                 copy_start;
  logic [1:0]           copy_word;
  logic [1:0]           copy_slot;
  logic                 shadow_write;
  logic [1:0]           pend_next;

  assign set_word[0] = {8'd0, sh_frame, sh_ctrl};
  assign set_word[1] = {16'd0, sh_code};
  assign set_word[2] = {sh_pilot[0], sh_finger[3], sh_finger[2], sh_finger[1], sh_finger[0]};
  assign set_word[3] = {sh_pilot[1], sh_finger[7], sh_finger[6], sh_finger[5], sh_finger[4]};

  // Every strobe moves the sets, with or without a pass
  logic set_enable;
  logic set_clk;

  assign set_enable = ctl_strobe || !rst_n;

  eddy_clock_gate u_gate_set (
    .clk      (clk),
    .enable   (set_enable),
    .scan_en  (scan_en),
    .gated_clk(set_clk)
  );

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_new    <= 2'd0;
      slot_old    <= 2'd0;
      slot_older  <= 2'd0;
      slot_pend   <= 2'd1;
      valid_new   <= 1'b0;
      valid_old   <= 1'b0;
      valid_older <= 1'b0;
      mark_new    <= '0;
      mark_old    <= '0;
      mark_older  <= '0;
      mark_gone   <= '0;
      enable_new   <= '0;
      enable_old   <= '0;
      enable_older <= '0;
      enable_gone  <= '0;
      tag_new     <= '0;
    end else begin
      enable_old   <= enable_new;
      enable_older <= enable_old;
      enable_gone  <= enable_older;
      slot_old    <= slot_new;
      slot_older  <= slot_old;
      valid_old   <= valid_new;
      valid_older <= valid_old;
      mark_old    <= mark_new;
      mark_older  <= mark_old;
      mark_gone   <= mark_older;
      tag_new   <= ctl_block;
      if (commit_pending) begin
        slot_new  <= slot_pend;
        slot_pend <= pend_next;
        valid_new  <= 1'b1;
        mark_new   <= mark_acc;
        enable_new <= enable_shadow;
      end else begin
        mark_new  <= '0;
      end
    end
  end

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      enable_shadow[u] = sh_ctrl[u][15];
    end
  end

  // A shadow write between COMMIT and its strobe is not allowed, but it
  // restarts the copy so that the set still matches the shadow registers
  assign shadow_write = wr && (reg_addr < 8'(FINGERS)
                      || (reg_addr[7:2] >= 6'd16 && reg_addr[7:2] < 6'(16 + USERS)));
  assign copy_start   = (wr && reg_addr == 8'h80) || (commit_pending && shadow_write && !ctl_strobe);

  // After a strobe that takes a commit, the pending slot is one that none of
  // the three waiting sets uses
  always_comb begin
    slot_free = 2'd3;
    for (int n = 2; n >= 0; n--) begin
      if (slot_pend != 2'(n) && slot_new != 2'(n) && slot_old != 2'(n)) begin
        slot_free = 2'(n);
      end
    end
  end

  // A COMMIT in the cycle of a strobe that takes the previous one copies into
  // the slot that the strobe leaves pending
  assign pend_next = (ctl_strobe && commit_pending) ? slot_free : slot_pend;

  // The copy runs in idle cycles too, from COMMIT until its last write
  logic copy_enable;
  logic copy_clk;

  assign copy_enable = pass_busy || copy_start || commit_pending || copy_busy || !rst_n;

  eddy_clock_gate u_gate_copy (
    .clk      (clk),
    .enable   (copy_enable),
    .scan_en  (scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_busy <= 1'b0;
      copy_word <= '0;
      copy_slot <= '0;
      set_slot        <= '0;
      set_valid       <= 1'b0;
      set_mark        <= '0;
      set_carry       <= '0;
      set_drop_enable <= '0;
    end else begin
      if (copy_start) begin
        copy_busy <= 1'b1;
        copy_word <= '0;
        copy_slot <= pend_next;
      end else if (copy_gnt) begin
        copy_word <= copy_word + 2'd1;
        if (copy_word == 2'd3) begin
          copy_busy <= 1'b0;
        end
      end

      if (ctl_pass_start && !ctl_pass_b) begin
        // The marks of a dropped block's set are taken with the next one. The
        // new set's block is that of the period, or one or two above it.
        if (tag_new == set_block) begin
          set_slot        <= slot_new;
          set_valid       <= valid_new;
          set_mark        <= mark_new | (set_after_drop ? mark_old : '0);
          set_carry       <= set_after_drop ? mark_old : '0;
          set_drop_enable <= enable_old;
        end else if (tag_new[1:0] - 2'd1 == set_block[1:0]) begin
          set_slot        <= slot_old;
          set_valid       <= valid_old;
          set_mark        <= mark_old | (set_after_drop ? mark_older : '0);
          set_carry       <= set_after_drop ? mark_older : '0;
          set_drop_enable <= enable_older;
        end else begin
          set_slot        <= slot_older;
          set_valid       <= valid_older;
          set_mark        <= mark_older | (set_after_drop ? mark_gone : '0);
          set_carry       <= set_after_drop ? mark_gone : '0;
          set_drop_enable <= enable_gone;
        end
      end
    end
  end

  assign copy_req   = copy_busy;
  assign copy_addr  = {4'hD, copy_slot, copy_word};
  assign copy_wdata = set_word[copy_word];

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
