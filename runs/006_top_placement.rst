==============================
006 Top placement, first pass
==============================

The top was placed with the four engines from the abstract of run 004 and
the eight banks. The first pass missed by 3.3 ns on two constraint faults,
and the second by 1.0 ns on the core reset, which is an RTL matter.

6.1 Cause and fix
=================

In the first pass scan chain 29, which holds the ``cfg_clk`` flops, had its
scan ports timed on ``clk``, so the shift paths crossed clocks::

    Startpoint: u_cfg.u_ack_sync.stage2 (cfg_clk)
    Endpoint:   scan_out[29] (output port clocked by clk)
                  -3.296   slack (VIOLATED)

The port pair of chain 29 is now timed on ``cfg_clk``. The layout flow
leaves ``scan_en`` free in the functional mode to see shift paths, and the
path from that port on ``clk`` into the ``cfg_clk`` flops' scan enables
then missed by 3.1 ns. A false path, set only when the flow frees the
enable, removes it. Sign-off holds ``scan_en`` at 0 and never sees it.

6.2 Result
==========

=========================  =========  =========
Figure                     Pass 1     Pass 2
=========================  =========  =========
WNS, detailed (ns)         -3.296     -1.028
TNS, detailed (ns)         -268.91    -2.66
Utilization                86.5%      86.5%
Cells                      45,857     46,058
=========================  =========  =========

The remaining misses come from the RTL and the floorplan, not from flow
settings::

    u_engine3/rst_n (eddy_engine)         3.30    4.33   -1.03 (VIOLATED)
    u_bank.g_bank[6].u_mem.u_mem/A_MEN    7.45    7.96   -0.51 (VIOLATED)
    u_bank.bank_data[15]/D                7.52    7.73   -0.20 (VIOLATED)

The worst path starts at ``u_core_reset.stage2``, passes the test bypass
mux of ``eddy_reset_sync`` and 25 buffers across the die, and ends at
``u_engine3/rst_n`` in the north-east corner. One synchronized reset drives
all 7,541 top flops and the four engines in one cycle, and each engine needs
4.6 ns inside for its own reset tree. A registered copy of the core reset
at each engine's port (in the top, or as the first stage inside the engine)
would remove it. The bank 6 enable path runs from the crossbar to a bank at
the north end of the stack.

The floorplan check met utilization, keep-outs and pin sides, and missed the
chain length (1,492 flops in each of the five core chains). Routing was not
tried.
