// =============================================================================
// eng_code.sv
// Long scrambling codes and per-round code chips
// =============================================================================

module eng_code #(
  parameter int USERS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Block-start states from the preload: words 0 and 1 for the respread,
  // 2 and 3 for the despread, and the user codes in word 5 of pass A
  input  logic                      load_valid,
  input  logic [2:0]                load_word,
  input  logic [63:0]               load_data,
  input  logic                      stage2,
  input  logic [USERS-1:0]          init_load,

  input  logic                      desp_step,
  input  logic [USERS-1:0]          catch_step,
  input  logic                      resp_step,

  output logic [USERS-1:0][49:0]    desp_state,
  output logic [USERS-1:0][15:0]    desp_chips,
  output logic [USERS-1:0][15:0]    resp_chips
);

  // ---------------------------------------------------------------------------
  // Sequence functions
  // ---------------------------------------------------------------------------

  // Extends X by 8 chips: bits 0..32 of the x sequence from chip i
  function automatic logic [32:0] extend_x(input logic [24:0] x);
    logic [32:0] e;
    e[24:0] = x;
    for (int n = 25; n < 33; n++) begin
      e[n] = e[n-22] ^ e[n-25];
    end
    return e;
  endfunction

  function automatic logic [32:0] extend_y(input logic [24:0] y);
    logic [32:0] e;
    e[24:0] = y;
    for (int n = 25; n < 33; n++) begin
      e[n] = e[n-22] ^ e[n-23] ^ e[n-24] ^ e[n-25];
    end
    return e;
  endfunction

  // Bit 2i is s1 negative, bit 2i+1 is s2 negative, for chips i = 0..7
  function automatic logic [15:0] chips_of(input logic [49:0] state);
    logic [32:0] xe;
    logic [32:0] ye;
    logic [15:0] c;
    logic        b1;
    logic        b2;
    xe = extend_x(state[24:0]);
    ye = extend_y(state[49:25]);
    for (int i = 0; i < 8; i++) begin
      b1 = xe[i] ^ ye[i];
      b2 = xe[(i & 6) + 4] ^ xe[(i & 6) + 7] ^ xe[(i & 6) + 18]
         ^ ye[(i & 6) + 4] ^ ye[(i & 6) + 6] ^ ye[(i & 6) + 17];
      c[2*i]   = b1;
      c[2*i+1] = b1 ^ i[0] ^ b2;
    end
    return c;
  endfunction

  function automatic logic [49:0] step8(input logic [49:0] state);
    logic [24:0] x;
    logic [24:0] y;
    x = state[24:0];
    y = state[49:25];
    for (int n = 0; n < 8; n++) begin
      x = {x[3] ^ x[0], x[24:1]};
      y = {y[3] ^ y[2] ^ y[1] ^ y[0], y[24:1]};
    end
    return {y, x};
  endfunction

  // ---------------------------------------------------------------------------
  // Running states
  // ---------------------------------------------------------------------------

  // A user whose frame starts in this block takes the frame-start state in
  // place of the stored one. The preload then writes it back to the block's slot.
  logic [USERS-1:0][49:0] resp_state;
  logic [USERS-1:0]       desp_take;
  logic [USERS-1:0]       init_take;
  logic [USERS-1:0]       resp_take;
  logic                   desp_enable;
  logic                   resp_enable;
  logic                   desp_clk;
  logic                   resp_clk;

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      resp_take[u] = load_valid && load_word == 3'(u);
      desp_take[u] = load_valid && load_word == 3'(2 + u);
      init_take[u] = load_valid && load_word == 3'd5 && !stage2 && init_load[u];
    end
  end

  assign desp_enable = desp_step || catch_step != '0 || desp_take != '0 || init_take != '0 || !rst_n;
  assign resp_enable = resp_step || resp_take != '0 || !rst_n;

  eddy_clock_gate u_gate_desp (
    .clk      (clk),
    .enable   (desp_enable),
    .scan_en  (scan_en),
    .gated_clk(desp_clk)
  );

  eddy_clock_gate u_gate_resp (
    .clk      (clk),
    .enable   (resp_enable),
    .scan_en  (scan_en),
    .gated_clk(resp_clk)
  );

  always_ff @(posedge desp_clk or negedge rst_n) begin
    if (!rst_n) begin
      desp_state <= '0;
    end else begin
      for (int u = 0; u < USERS; u++) begin
        if (desp_take[u]) begin
          desp_state[u] <= load_data[49:0];
        end else if (init_take[u]) begin
          desp_state[u] <= {25'h1ff_ffff, 1'b1, load_data[24*u +: 24]};
        end else if (desp_step || catch_step[u]) begin
          desp_state[u] <= step8(desp_state[u]);
        end
      end
    end
  end

  always_ff @(posedge resp_clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_state <= '0;
    end else begin
      for (int u = 0; u < USERS; u++) begin
        if (resp_take[u]) begin
          resp_state[u] <= load_data[49:0];
        end else if (resp_step) begin
          resp_state[u] <= step8(resp_state[u]);
        end
      end
    end
  end

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      desp_chips[u] = chips_of(desp_state[u]);
      resp_chips[u] = chips_of(resp_state[u]);
    end
  end

endmodule
