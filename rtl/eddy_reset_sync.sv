// =============================================================================
// eddy_reset_sync.sv
// Reset synchronizer with synchronous release
// =============================================================================

module eddy_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_sync_n
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // At a pin, the assertion is taken on clk as well, so that every register
  // behind the synchronizer, the port registers included, changes only after
  // a clock edge. Behind another synchronizer the assertion passes at once.
  assign clear_n = SYNC_ASSERT ? 1'b1 : rst_in_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= SYNC_ASSERT ? rst_in_n : 1'b1;
      stage2 <= stage1;
    end
  end

  // The tester drives the reset directly in the test modes
  assign rst_out_n = test_mode ? rst_in_n : stage2;

  // Registers that clear at a clock edge take the synchronizer alone, so
  // that the pin reaches no data input through the bypass
  assign rst_sync_n = stage2;

endmodule
