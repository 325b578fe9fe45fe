// =============================================================================
// top_sym.sv
// Round-robin merge of the engine symbol streams
// =============================================================================

module top_sym (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic [3:0]       eng_valid,
  input  logic [3:0][31:0] eng_data,
  output logic [3:0]       eng_ready,
  output logic             sym_valid,
  output logic [31:0]      sym_data,
  input  logic             sym_ready
);

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------

  // A two-word output buffer keeps sym_ready off the engine ready paths
  logic [1:0]  fill;
  logic [1:0]  last;
  logic [1:0]  pick;
  logic        take;
  logic        leave;
  logic [31:0] held;

  always_comb begin
    pick = last;
    for (int k = 4; k >= 1; k--) begin
      if (eng_valid[2'(last + 2'(k))]) begin
        pick = 2'(last + 2'(k));
      end
    end
  end

  assign take  = (fill != 2'd2) & (|eng_valid);
  assign leave = sym_valid & sym_ready;

  always_comb begin
    eng_ready = 4'd0;
    if (take) begin
      eng_ready[pick] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------

  logic [1:0] fill_next;

  assign fill_next = fill + 2'(take) - 2'(leave);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 2'd0;
      last <= 2'd3;
      held <= 32'd0;
    end else begin
      if (take) begin
        last <= pick;
      end
      fill <= fill_next;
      case ({take, leave})
        2'b10: begin
          if (fill != 2'd0) begin
            held <= eng_data[pick];
          end
        end
        2'b11: begin
          if (fill != 2'd1) begin
            held <= eng_data[pick];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The decoder is outside the core reset, so the port is cleared at a clock
  // edge, one cycle after the synchronized reset asserts
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      sym_valid <= 1'b0;
      sym_data  <= 32'd0;
    end else begin
      sym_valid <= (fill_next != 2'd0);
      case ({take, leave})
        2'b10: begin
          if (fill == 2'd0) begin
            sym_data <= eng_data[pick];
          end
        end
        2'b01: begin
          sym_data <= held;
        end
        2'b11: begin
          if (fill == 2'd1) begin
            sym_data <= eng_data[pick];
          end else begin
            sym_data <= held;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
