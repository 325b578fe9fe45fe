===================================
012 Placement of both levels, final
===================================

The engine's wider SRAM channel (run 011) changed its abstract, and the top,
placed again on it, missed by 0.44 ns on one path. A second setup repair
after the placement improvement cleared it. The engine's port span was then
moved up to y = 1,550 um, so that it stays within the 600 um that the port
budgets allow for, and both levels were run once more from synthesis.

12.1 Cause and fix
==================

The miss ran from the joined valid outputs of the engines into the window of
the residual update. ``shift_beat`` in ``top_resid`` is formed from the four
engines' ``regen_valid`` and selects the data of all 80 bits of the window's
first entry, and after the placement improvement its buffer tree ended in
small cells on long wires::

    1.978  ^ u_engine2/regen_valid (eddy_engine)
    6.540  v rebuffer5028/X (sg13g2_buf_1)       0.152 pF
    7.716  ^ _58535_/Y (sg13g2_nor2b_1)          0.075 pF, slew 1.020
    7.752  ^ u_resid.window[9]$_DFF_PP0_/D
              -0.439   slack (VIOLATED)

The placement improvement moves cells by wire length alone, so both levels
now repair setup once more on the legal placement and legalize again.

12.2 Result
===========

The final figures at the slow corner, after detailed placement, are listed in
the following table, with run 004 and run 006 for comparison.

===========================  ==========  ==========  ==========  ==========
Figure                       Engine 004  Engine 012  Top 006     Top 012
===========================  ==========  ==========  ==========  ==========
Cells at synthesis           44,665      44,726      37,079      36,994
Cells after placement        51,052      51,302      46,058      44,994
WNS, global placement (ns)   -1.327      +0.414      -1.703      -0.395
WNS, detailed (ns)           +0.521      +0.638      -1.028      +0.738
TNS, detailed (ns)           0.00        0.00        -2.66       0.00
Worst hold, ideal clock      -0.563      -0.533      -0.548      -0.522
Utilization                  85.0%       46.9%       86.5%       86.9%
Chains                       6 of 1,937  12 of 969   5 of 1,492  8 of 933,
                                                                 1 of 85
===========================  ==========  ==========  ==========  ==========

Both floorplan checks meet every target, and neither level has a slew,
capacitance or fan-out miss after detailed placement. The worst engine paths
run from the ring SRAMs into ``u_ring.a_data`` and ``u_ring.b_data`` (+0.638
ns). The worst top paths run from ``u_engine2`` into ``u_resid.window``
(+0.738 ns) and inside ``u_solve`` (+0.741 ns). The paths that missed in run
006 now have margin. The worst path into a bank input
(``u_bank.g_bank[5].u_mem.u_mem/A_ADDR[6]``) has 1.36 ns to spare and the
worst enable 1.83 ns (bank 6's was -0.51 ns). The worst bank output reaches
its data register with 0.76 ns (was -0.20 ns). The hold misses under an ideal
clock are into the SRAMs and are repaired after the tree (run 011 for the
engine).

The paths into the window of ``top_resid`` moved between -1.49 ns and +0.74 ns
over the passes of runs 010 and 012, so they stay the top's most sensitive
paths. Registering the joined ``regen_valid`` in ``top_resid``, or the
engines' ``regen_data`` at the top's side of the port, would take them off the
placement.

From a state with no stage results, ``make ci-flow`` took 29 s on 6 threads
(synthesis, layout through detailed placement, checks, proof and floorplan
check), and ``make check-floorplan-bad`` failed the bad floorplan on 13
targets, as intended. The top was not routed.
