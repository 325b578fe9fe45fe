==================================
036 State in the state SRAM
==================================

The engine held 9,252 flops, of which about 1,050 were state that is
written once a block and read at a pass start: the two waiting
configuration sets of ``eng_cfg``, the four block-start code slots of
``eng_code`` and the block record ``x_rec`` of ``eng_seq``. These now stand
in 26 free words of the state SRAM (addresses 192 to 227), loaded by a
preload at every pass start (Eddy-PIC specification, section 5.6). The
estimate's multiplier pipeline is gone as well, since the DPCCH decision
now passes the combine's multiplier in an extra despread round after the
last symbol (section 5.7). The runs were made on commits ``a9cdb72`` (state
moved) and ``5f88115`` (multiplier shared), against ``52bc68c`` (release
1.0.1), with 3 threads.

36.1 Cause and fix
==================

``x_rec`` (170 bits) and its stage-1 decisions (66 bits) were kept only to
be copied into ``d_rec`` at the next pass B, the waiting sets only to be
read at a pass-A start, and the code slots only at a pass start or at the
weights. Each is now written once a block and read by the preload, which
reads the respread's two code words first. The respread waits for them,
which costs 4 cycles a pass, and everything else of the preload runs beside
the solve. A COMMIT write copies the shadow set into one of three set
slots, and a strobe moves only slot numbers, marks and valid bits. Valid
bits in flops, cleared by the core reset, make every word that has not been
written read as 0, which is what the flops held after a reset. ``d_rec`` and
``r_rec`` stay in flops, and so do ``sf_code`` and warm of block m-1 (8
bits), which the queue's room check reads in the cycle of the pass start.

The chest's multiplier (``m0_w``, ``m0_y``, ``m1_hi``, ``m1_lo``,
``m2_prod``) ran in round 31 beside the combine's, which is busy in every
cycle of that round, so the two could not share it there. A round 32 that
reads no samples turns the accumulator file one finger a segment and sends
the DPCCH sums through the combine's multiplier, widened to a 21-bit
operand. It adds 8 cycles a finger to the despread path, which stays the
shorter one at F = 8.

36.2 Synthesis and placement
============================

The figures were taken from ``make synth-engine THREADS=3`` (the log's cell
and register counts and area, SRAMs included), ``make place-engine
THREADS=3`` (``detail_place.figures``), ``make cts-engine THREADS=3``
(``cts.figures``) and ``make build/eddy_engine/final.def THREADS=3``, on
whose routed layout ``signoff run signoff/eddy_engine.toml --only
placement`` counted the placed cells and their area without fill and
SRAMs. Flops were counted in the final netlist. Release 1.0.1 was built the
same way from an export of ``52bc68c`` in ``build/baseline_src``, and gave
sign-off's figures of run 035 again. The layout was built on ``5f88115``
through the clock tree, and again through the routes on ``6ebe6e4``, whose
RTL differs in one comment, with the same figures up to the tree.

========================  =============  ==============  =================
Figure                    ``52bc68c``    ``a9cdb72``     ``5f88115``
========================  =============  ==============  =================
synthesis cells           38,846         36,400          35,209
synthesis registers       9,252          8,205           8,090
synthesis area, um2       1,127,121      1,065,821       1,049,373
placed cells              44,152                         40,700
placed area, um2          1,298,872                      1,205,536
placed area less SRAMs    904,391                        811,055
utilization               50.6%                          47.0%
placed setup slack, ns    0.648                          0.640
placed hold slack, ns     -0.538                         -0.557
cells after the tree      46,531                         43,164
area after the tree       1,334,988                      1,241,856
the same less SRAMs       940,507                        847,375
routed placed cells       46,931                         43,351
routed cell area, um2     944,511                        849,007
routed flops              9,252                          8,090
routed setup slack, ns    0.431                          0.494
routed hold slack, ns     0.078                          0.060
========================  =============  ==============  =================

The registers that synthesis kept, by unit, are listed in the following
table (``synth_registers.tsv``).

==============  ===========  ===========
Unit            ``52bc68c``  ``5f88115``
==============  ===========  ===========
u_cfg           879          433
u_seq           913          691
u_code          600          200
u_chest         277          156
u_combine       586          592
u_state         142          163
others          5,855        5,855
==============  ===========  ===========

The routed engine meets the three targets of release 1.1 that this change
serves: 8,090 flops against 8,200, 43,351 placed cells against 44,000 and
849,007 um2 of cells against 870,000. The routes have no overflow, and
detailed routing left no DRC or antenna fault by the layout tool's count.
The slacks are the layout tool's, at the slow and fast corners. The
utilization falls to 48.5% in the outline of release 1.0.1, which the new
outline of release 1.1 is to correct.

36.3 Bench and state SRAM load
==============================

Every run of the locked bench passes bit-exact at both commits, under
Verilator (``tb/run_bench.sh --jobs 3``) and under the four-state simulator
(``--simulator``), and ``scripts/reset_xcheck.sh good`` passes. The engine
harness passes on ``eng_smoke`` (seeds 1 to 3) and on the workload's engine
0. ``FIGURE block_cycles`` is 5,333 against 5,324, and the bank latency
stays 5 with a spread of 0.

``scripts/state_probe.sh`` binds a probe into every engine of the workload
run. Its lines for the busiest engine are these::

    PROBE state eddy_pic_tb.dut.u_engine1.u_state_probe passes 18 preload_min 11 preload_max 15 respread_start_min 5 respread_start_max 5
    PROBE state eddy_pic_tb.dut.u_engine1.u_state_probe busiest_8 8 busiest_64 36 despread_access 14617 despread_cycles 36040 access 16292 cycles 95844
    busiest 64 cycles of a despread: 56.2% of cycles, limit 75%

The busiest 64 cycles of a despread take 56.2% of the SRAM, and the
despreads as a whole 40.6%. The preload is over 11 to 15 cycles after the
pass start, and the respread's set-up comes 5 cycles after it, 4 later than
before. With ``LIMIT=50`` the probe fails, as it must.

36.4 Sign-off checks
====================

``signoff run signoff/eddy_engine.toml --only
lock,design,bench,coverage,mutants -j 3 --out build/so_final`` on
``6ebe6e4`` passes design, bench, coverage (98.8% of lines, 97.2% of
branches) and mutants (29 of 30 in all, 18 of 20 in control, seed 0). The
same run on ``5f88115`` (``build/so_final_5f88115``) gave the same figures.
The survivors are ``frame_mod`` and ``copy_busy`` without a reset and a
fetch taken in a pass-start cycle, none of which any input can show
(Eddy-PIC design review, section 3). The lock check reports N/A, because
it finds no locked copies beside this checkout. The locked bench, its file
list and its cases are unchanged (``git diff 52bc68c`` shows no change under
``tb/eddy_pic_tb.*`` or ``tests/cases``).

36.5 Not run
============

Sign-off's timing at the corners, power, DRC, LVS, equivalence and the
netlist bench were not run on the routed layout, so its power is not
measured. Sign-off's gate-level check ran on the synthesized netlist alone:
its five runs pass on the netlist of ``5f88115`` from three random starts
and from all ones, memories included (``build/so_gatesim``). The layout stands in the outline of
release 1.0.1. ``runs/signoff.csv`` was not recorded again, and its
``synth_cells`` now lies 9% off. The multiplier share adds 104 cycles to the
despread path at F = 13, which leaves that size 38 cycles of margin by the
cycle table and was not simulated.
