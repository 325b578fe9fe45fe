// =============================================================================
// top_smp.sv
// Sample port register and bank write FIFO
// =============================================================================

module top_smp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_block,

  output logic        in_valid,
  output logic        in_block,
  input  logic        in_accept,

  input  logic [2:0]  slot,
  input  logic        resid_write_next,
  input  logic [2:0]  resid_bank_next,
  output logic        issue_next,
  output logic [2:0]  issue_bank_next,

  output logic        write_valid,
  output logic [11:0] write_addr,
  output logic [63:0] write_data,

  output logic        set_overflow
);

  localparam int DEPTH = 16;

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  logic [63:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_block <= 1'b0;
      in_data  <= 64'd0;
    end else begin
      in_valid <= smp_valid;
      in_block <= smp_block;
      in_data  <= smp_data;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------

  logic [63:0] fifo_data [DEPTH];
  logic [11:0] fifo_addr [DEPTH];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  fill;
  logic [11:0] next_addr;
  logic        push;
  logic        pop;
  logic [2:0]  head_bank;
  logic [2:0]  slot_next;

  assign push = in_accept & (fill != 5'(DEPTH));

  // Each entry is written on a gated clock of its own
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_data;
    logic [11:0] entry_addr;

    eddy_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_ptr == 4'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data <= 64'd0;
        entry_addr <= 12'd0;
      end else begin
        entry_data <= in_data;
        entry_addr <= next_addr;
      end
    end

    assign fifo_data[i] = entry_data;
    assign fifo_addr[i] = entry_addr;
  end

  // The address runs on across a dropped sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_addr    <= 12'd0;
      write_ptr    <= 4'd0;
      read_ptr     <= 4'd0;
      fill         <= 5'd0;
      set_overflow <= 1'b0;
    end else begin
      set_overflow <= in_accept & ~push;
      if (in_accept) begin
        next_addr <= next_addr + 12'd1;
      end
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      fill <= fill + 5'(push) - 5'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Bank write issue
  // ---------------------------------------------------------------------------

  assign slot_next       = slot + 3'd1;
  assign head_bank       = fifo_addr[read_ptr][3:1];
  assign issue_bank_next = head_bank;
  // A residual write to the same bank goes first, as it can't wait
  assign issue_next      = (fill != 5'd0)
                         & (head_bank[0] == slot_next[0])
                         & ~(resid_write_next & (resid_bank_next == head_bank));
  assign pop             = issue_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_addr  <= 12'd0;
      write_data  <= 64'd0;
    end else begin
      write_valid <= issue_next;
      write_addr  <= fifo_addr[read_ptr];
      write_data  <= fifo_data[read_ptr];
    end
  end

endmodule
