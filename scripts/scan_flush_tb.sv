// =============================================================================
// scan_flush_tb.sv
// Shift-mode flush of every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  `include "dut.svh"

  // Traced chains, bit 31 set where the chain inverts
  logic [31:0] chain_word [CHAINS];
  int          length     [CHAINS];
  logic        invert     [CHAINS];
  int          measured   [CHAINS];
  int          mismatches [CHAINS];
  int          first_miss [CHAINS];

  int lmax;
  int a_end, b_zero_end, b_end, c_end, total;

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  function automatic int one_at(int chain);
    return b_zero_end + 1 + 2 * chain;
  endfunction

  function automatic logic scramble(int chain, int cycle);
    logic [31:0] mix;
    mix = cycle * 32'h9E37_79B1 ^ (chain + 1) * 32'h85EB_CA6B;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return mix[0];
  endfunction

  // 0011 repeated, then a walking one after a zero fill, then a scrambled
  // stream of each chain's own, then zeros until everything is out
  function automatic logic pattern(int chain, int cycle);
    if (cycle <= a_end)      return logic'((cycle >> 1) & 1);
    if (cycle <= b_end)      return logic'(cycle == one_at(chain));
    if (cycle <= c_end)      return scramble(chain, cycle);
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Flush
  // ---------------------------------------------------------------------------

  initial begin
    string chain_file;
    int    failed;
    int    expect_bit;

    if (!$value$plusargs("chains=%s", chain_file)) chain_file = "chains.hex";
    $readmemh(chain_file, chain_word);

    lmax = 0;
    for (int i = 0; i < CHAINS; i++) begin
      length[i]     = int'(chain_word[i][30:0]);
      invert[i]     = chain_word[i][31];
      measured[i]   = -1;
      mismatches[i] = 0;
      first_miss[i] = 0;
      if (length[i] > lmax) lmax = length[i];
    end

    a_end      = lmax + 16;
    b_zero_end = a_end + lmax + 8;
    b_end      = b_zero_end + 2 * CHAINS + lmax + 8;
    c_end      = b_end + lmax + 64;
    total      = c_end + lmax + 2;

    set_shift_mode();
    set_clocks(1'b0);
    scan_in = '0;

    for (int cycle = 1; cycle <= total; cycle++) begin
      for (int i = 0; i < CHAINS; i++) scan_in[i] = pattern(i, cycle);
      #10;

      // The value before this edge left the last flop L edges after it entered
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle - length[i] >= 1) begin
          expect_bit = pattern(i, cycle - length[i]) ^ invert[i];
          if (scan_out[i] !== 1'(expect_bit)) begin
            if (mismatches[i] == 0) first_miss[i] = cycle;
            mismatches[i]++;
          end
        end
        if (measured[i] < 0 && cycle >= one_at(i) && cycle <= b_end
            && (scan_out[i] ^ invert[i]) === 1'b1)
          measured[i] = cycle - one_at(i);
      end

      #10 set_clocks(1'b1);
      #20 set_clocks(1'b0);
    end

    // -------------------------------------------------------------------------
    // Report
    // -------------------------------------------------------------------------

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0 && measured[i] == length[i]) begin
        $display("chain %2d  length %5d  measured %5d  PASS", i, length[i], measured[i]);
      end else begin
        failed++;
        $display("chain %2d  length %5d  measured %5d  FAIL  %0d bits wrong from cycle %0d",
                 i, length[i], measured[i], mismatches[i], first_miss[i]);
      end
    end
    $display("scan flush: %0d chains, %0d passed, %0d failed, %0d shift cycles",
             CHAINS, CHAINS - failed, failed, total);
    if (failed != 0) $fatal(1, "scan flush failed");
    $finish;
  end

endmodule
