=======================
049 Release 1.2.1
=======================

Release 1.2.1 mends three faults of release 1.2 at their cause. A controller
reset could clear the register crossing's held word while the core was
taking it, so that a register never addressed was written. A core reset
cleared the symbol port, and the register port's acknowledge and read word,
at the pin's time toward receivers outside that reset. And a running user's
frame restarted when the 12-bit block count came round to ``USER_FRAME_u``
(finding Q29). Each has a test that fails on release 1.2 and passes now.

49.1 Causes and fixes
=====================

The changes are listed in the following table.

===================  ==========================================================
Unit                 Change
===================  ==========================================================
``eddy_reset_sync``  at the two reset pins (``SYNC_ASSERT``), the assertion is
                     taken on the domain's clock too, so every register changes
                     only after a clock edge; the synchronized reset without
                     the test-mode bypass is given to registers that clear at
                     an edge
``top_sym``          ``sym_valid`` and ``sym_data`` clear one edge after the
                     synchronized reset asserts (clk edge A3)
``top_cfg``          ``cfg_ack`` and ``cfg_rdata`` likewise (cfg_clk edge C3);
                     the held word and the core's read word have no reset
``top_xbar``         its assertions wait for a known release, since the core
                     reset is unknown for two cycles at power-up
``eng_seq``          a running user steps ahead of any frame start, so
                     ``USER_FRAME_u`` starts a frame only for a user that was
                     idle in the block before
===================  ==========================================================

Only a sync-asserted reset keeps the symbol port whole: with the core reset
still asserted at once, the engines' symbol words and ``top_sym``'s own
buffer would change at the pin's time beneath a port register cleared at an
edge. The engines' own synchronizers still assert at once from the
synchronized core reset, so the engines enter reset with the top. Both
clocks must now run while their reset is low, and the interface (section
1.4) counts each output from the edge of the assertion. The engine's ports,
outlines, die, floorplan and pin plan are unchanged. A controller moves a
running user's frame by disabling the user for a block first.

49.2 Tests against release 1.2
==============================

Each test ran on the RTL of release 1.2 (``8e0f8f7``) and on this one.

=============================  ======================================  ======================================
Test                           Release 1.2                             Release 1.2.1
=============================  ======================================  ======================================
``scripts/crossing_cut.sh``    FAIL at 149 of 254 points: engine 1's   PASS: 72 writes performed, 182 reads
                               ``FINGER_0`` written with 0 for a       the value
                               ``COMMIT`` cut 0.4 to 2.0 ns before
                               the take edge, mixed reads at 66 of 91
                               points a register
``scripts/reset_cuts.sh``      FAIL: all 24 symbol cuts change the     PASS: every port 0 after edge 3,
                               port between edges, 67 of 80            changes only at edges
                               controller cuts and 20 of 480 core
                               cuts fail
``scripts/frame_wrap.sh``      FAIL at block 4,106, index 0:           PASS: 4,120 blocks, 32,856 symbols
                               0x1400ff78 against 0x1400edf0           bit-exact, 75 s
bench, design.json runs        the four reset runs fail                12 of 12 PASS
=============================  ======================================  ======================================

The crossing cut drives a copy of ``top_cfg`` whose core side reads the held
word 2.0 ns late on the write bit and engine select and 0.3 ns late on the
rest, and whose ``cfg_clk`` side reads each read-word bit up to 6.8 ns late,
and sweeps each reset across the take edge in 0.1 ns steps. The frame case
runs one user at SF 32 from its frame start at block 10 on the engine
bench, against the model.

49.3 Layouts
============

Both levels went through the flow five times at 8 threads: with the scripts
of ``71b5c57`` (first), with its engine repairs limited to failing paths
(second), with those of ``07ccf6e`` (third), ``dfbdf9a`` (fourth) and
``e48cb50`` (fifth). The last two change only the top's routed ECO. The
final figures of each are listed in the following table.

======================================  =============  =============  =============  =============  =============  =============
Figure                                  Release 1.2    First          Second         Third          Fourth         Fifth
======================================  =============  =============  =============  =============  =============  =============
Engine cells placed                     44,650         46,522         45,068         45,053         45,053         45,053
Engine global route overflow            6              2,631          1,602          0              0              0
Engine setup, hold (ns)                 +0.525, 0.075  -0.066, 0.072  -0.055, 0.051  +0.473, 0.079  +0.473, 0.079  +0.473, 0.079
Engine limit violations when routed     0              219            420            3              3              3
Engine insertion, slow (ns)             1.78 to 2.26   1.81 to 2.44   2.07 to 2.84   1.77 to 2.22   1.77 to 2.22   1.77 to 2.22
Engine utilization                      52.0%          53.1%          52.2%          52.2%          52.2%          52.2%
Top setup, final (ns)                   +0.066         +0.060         -0.130         +0.084         +0.156         +0.189
Top insertion to registers, slow (ns)   1.46 to 4.29   1.25 to 4.52   1.38 to 4.71   1.17 to 4.15   1.15 to 4.17   1.12 to 3.98
Top cells placed                        61,639         62,523         63,474         62,455         62,352         62,352
======================================  =============  =============  =============  =============  =============  =============

A first layout of the reset change alone, with release 1.2's engine, failed
sign-off's slew check at the top: the flops without a reset tie
``RESET_B`` high, synthesis gave all 151 such pins one tie cell, and
timing-driven placement buffered that constant across the die through 82
buffers. The top's global placement now gives each tie its own cell first
(``71b5c57``), and no tie drives more than one pin.

With the frame fix's netlist the engine's second setup repair in detailed
placement ran a full sizing pass on one failing path (8,617 cells resized,
849 buffers added), and global routing overflowed beside both ends of the
state SRAM, which blocks Metal1 to Metal4. The routed engine had 219 slew
violations. With both repairs there changing failing paths only, the
overflow stayed (1,602 tracks): placement had put 457 cells in the tiles
beside the SRAM's west end, against 234 in release 1.2, most of them in the
60 um strip between the core's west edge and the SRAM, and the engine's
tree reached 2.84 ns, over its 2.80 ns share. A soft blockage now keeps
global placement out of that strip from 30 um below the SRAM to 30 um above
it (``07ccf6e``). Global route then had no overflow, and the engine met
every target.

The clean build of the third layout (section 49.5) failed the flat timing
of both levels by 0.193 ns in func at the slow corner, on the path from
``u_resid.window[261]`` to ``scan_out[50]``: a chain of 23 repeaters, nine
of them the smallest, 5 ns long. The top's own timing passed it, since its
port budgets count from the mean clock arrival at the top's registers,
while the flat timing counts them from the mean over every register, the
engines' included, 0.53 ns earlier. The top's ECO now repairs its outputs
on ``clk`` against budgets 0.60 ns tighter (``dfbdf9a``). The clean build of
that layout passed flat timing and failed the clock-slew check: detailed
routing had taken ``clknet_14_4__f_clk`` over 1,862 um for pins 743 um
apart, and its four leaf buffers took edges of 0.32 ns at the slow corner.
The third layout's ECO had happened to route that net again at 831 um. The
ECO now routes again every clock net with a load edge over the tree's aim
of 0.20 ns, four nets in all (``e48cb50``). The engine's layout is byte for
byte that of the third, and the release builds the fifth.

49.4 Before and after
=====================

The figures of release 1.2.1 against those of release 1.2 are listed in the
following table, from the sign-off runs of section 49.5 and run 048, at the
typical corner on the workload for the powers.

=========================================  ===============  ===============
Figure                                     Release 1.2      Release 1.2.1
=========================================  ===============  ===============
Engine cells placed, without fill          44,650           45,053
Engine flops                               8,122            8,122
Engine cell area, without fill and SRAMs   862,862 um2      867,641 um2
Engine power                               16.27 mW         16.73 mW
Top power, four engines included           111.65 mW        112.51 mW
``FIGURE block_cycles``                    5,333            5,333
=========================================  ===============  ===============

The change's own cells come from ``make unit-cells`` on the RTL of release
1.2 (``UNIT_RTL`` at a worktree of ``8e0f8f7``) and on this one, as cells
(flops).

==============  ===============  ===============  ===============
Unit            Release 1.2      Release 1.2.1    Change
==============  ===============  ===============  ===============
``eng_seq``     2,296 (717)      2,308 (717)      +12
``top_cfg``     809 (190)        850 (190)        +41
``top_sym``     402 (69)         416 (69)         +14
==============  ===============  ===============  ===============

Synthesis of the whole engine gives 35,475 cells against 35,629, and the
layout's buffers and repairs add 557 more than release 1.2's, so the engine
places 403 cells more. Its 45,053 placed cells are 1,053 over the target of
44,000. The row in ``signoff/pending`` says so.

49.5 Clean build and sign-off
=============================

``make signoff`` ran at 8 threads in a fresh clone of ``3c5d1dd`` with
``build`` a link to an empty folder, beside the merged DRC of section
49.10. It rebuilt both levels, byte for byte the GDS files of the fifth
layout of section 49.3 (``edc572a2`` for the engine and ``fae5de92`` for the
top), ran both whole sign-off runs and the own scripts in 56.0 minutes,
and ended with exit 0::

    SIGNOFF PASS eddy_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN eddy_pic (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults
    scan flush summary: engine PASS, top PASS
    reset x-check good: PASS (2 s)
    FLAT TIMING PASS: eddy_pic
    CLOCK SLEW PASS: every clock pin at most 0.25 ns, build/clock_slew/summary.txt
    TARGETS PASS

The top is open on its draw over all modules alone, as in every release
since 1.1::

    OPEN  mutants      1 of 2 items passed, 1658 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent)

Three clean builds came before it. That of ``07ccf6e`` built the third
layout and stopped at the engine's record check, since the recorded figures
were those of release 1.2 (``fail power_mw: 16.727, recorded as 16.273``).
Its top run, made by hand, failed the same check on its excepted endpoints
and wire length, and its levels check on the engine's report, and the
figures of both went into ``runs/signoff.csv`` (``d8523b7``). That of
``d8523b7`` ended SIGNOFF PASS for the engine and SIGNOFF OPEN for the top
on its draw alone, and then failed the flat timing (``FAIL: func
slow_1p08V_125C setup slack -0.193 ns``). That of ``25ea1dd``, with the
fourth layout, passed the flat timing and failed the clock slews
(``CLOCK SLEW FAIL: 12 clock pins over 0.25 ns``). The top's figures of the
fifth layout went into ``runs/signoff.csv`` from a run of its size,
placement, routing, power, exception, constraint and slack checks
(``3c5d1dd``). The figures against those of release 1.2 are listed in
the following table.

=========================================  ===============  ===============  ===============  ===============
Figure                                     Engine, 1.2      Engine, 1.2.1    Top, 1.2         Top, 1.2.1
=========================================  ===============  ===============  ===============  ===============
Setup slack, slow (ns)                     +0.585           +0.501           +0.127           +0.369
Hold slack, fast (ns)                      +0.069           +0.090           +0.086           +0.075
Router violations, DRC markers             0, 0             0, 0             0, 0             0, 0
Power, typical, workload (mW)              16.27            16.73            111.65           112.51
Placed cells                               44,650           45,053           61,639           62,352
Flops                                      8,122            8,122            7,569            7,569
Coverage, lines and branches               98.7%, 97.2%     98.7%, 97.2%     98.4%, 97.2%     98.3%, 97.1%
Mutants, all and control, seed 0           96.7%, 80%       96.7%, 85%       80%, 70%         83.3%, 70%
IR drop                                    0.025%           0.021%           0.060%           0.047%
``FIGURE`` block, latency, spread          5333, 5, 0       5333, 5, 0       5333, 5, 0       5333, 5, 0
=========================================  ===============  ===============  ===============  ===============

The top's bench runs took 36.0 s in all, under sign-off's guidance of 40 s.

49.6 Own scripts
================

All 12 engine chains and 57 top chains flushed on the routed netlists, and
the four-state reset check ran 60,000 cycles with 168,794 checks and 0
errors. Flat timing passed in every mode at both corners with func setup
+0.368 ns and hold +0.072 ns. The insertion delay from the top's ``clk``
pin is 2.796 to 3.770 ns at the slow corner against 5.10, split into the
top trunk at 1.048 to 1.187 ns (1.80), the top's registers and banks at
3.124 to 3.770 ns (4.60) and each engine's tree at 1.748 to 2.196 ns (2.80).
The worst clock-tree pin is the top's ``u_bank.g_bank[0].u_gate.u_gate/CLK``
at 0.192 ns. The engine's utilization is 52.21%, both channels are 37.80
um, and the IR drop is 0.021% in the engine, 0.047% in the top and 0.068%
in all.

49.7 Release runs and extra rules
=================================

``signoff run signoff/eddy_engine.toml --release``, with its own ``--out``
in the clone of ``3c5d1dd``, ended ``SIGNOFF PASS eddy_engine: 29 passed``
in 14.5 minutes, with ``release: true`` in its report.
``signoff run signoff/eddy_pic.toml --release`` followed it and ended in
28.4 minutes with::

    FAIL  mutants      1 of 2 items passed, 1691 s
    SIGNOFF FAIL eddy_pic (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

A release allows no open item, so the top's open draw over all modules
fails it, as in every release since 1.1, with the same 25 of 30, and its
control draw passes. Every other check passed. The top's bench runs took
36.5 s in all here. Neither release run runs the kit's extra rules on a
design of over 10,000 cells.

The kit's extra rules were run on both GDS files with ``signoff run
signoff/NAME.extra.toml --only drc``, each with its own ``--out``, in a
working tree on the same GDS files and, for the top, with the engine's
passing report of the clean build beside it. Both passed, the engine in
52.4 minutes and the top in 69.0, on a loaded machine::

    PASS  drc          3 of 3 items passed, 3145 s     (eddy_engine)
    PASS  drc          3 of 3 items passed, 4139 s     (eddy_pic)

49.8 Mutant draws
=================

The engine's seed-0 draw catches 29 of 30 and 17 of 20. Its survivors are
engine 28, the ring's control gate held open in reset, and control mutants
93, 98 and 108, a term of the state unit's symbol gate, the respread's
``beta`` fetch and the weight unit's activity flag.

The top's draw catches 25 of 30 and 14 of 20. Its five survivors over all
modules are survivors of releases 1.1.2 and 1.2 with the same changes:
top 3 (engine 2's ``pass_busy`` stuck at 1), 14 (a bit of the channel
estimate's rounding), 18 (engine 1's ``units_idle`` held at 0, top 19 of
the earlier draws), 29 (the respread's ``setup`` term) and 31 (engine 0's
``bank_req_addr[2]`` inverted). Top 17 and 19 of release 1.2's draw are
caught or no longer drawn. The own checks ran again on this RTL with the
hand patches of ``tests/cases/mutants``: ``scripts/mutant_proof.sh``
proves top 14 equivalent, ``scripts/mutant_ports.sh`` finds every output
equal in all 12 runs for top 3, 18 (patch ``top19``) and 29, and ``scripts/mutant_check.sh
--survives`` passes all 12 runs with top 31. The draws at seeds 2 and 3
were not run on this RTL.

49.9 Netlists, probes and hand-off
==================================

``scripts/netlist_bench.sh --jobs 2 --bad test=`` ran the twelve runs of
``design.json`` on the routed netlists of both levels of the clean build,
and each passed with ``FIGURE`` 5333, 5 and 0 in the workload; the reset
runs include the cuts at every phase of their clock. The build took 362 s
and the runs 513 s. The deliberate miss, one expected word changed, failed
as it should. ``scripts/overload.sh --netlist`` compared the routed netlists with the RTL
in all six overload runs, with the same symbol words, ``STATUS``,
``PERIOD_DROPS`` and verdict in each::

    netlist r5_overload +spacing=8 +overload: 8998 symbol words, STATUS, PERIOD_DROPS and verdict as the RTL
    netlist r5_overload +spacing=8 +spacing_until=16384 +overload: 15656 symbol words, STATUS, PERIOD_DROPS and verdict as the RTL
    netlist overload_reset +spacing=8 +overload: 300 symbol words, STATUS, PERIOD_DROPS and verdict as the RTL

``make handoff`` built the views of both levels on the same layouts in a
working tree, and ``scripts/check_handoff.sh`` read them back and passed.
Model against flat is listed in the following excerpt, in ps::

    corner            check                ports  worst_ps  port
    slow_1p08V_125C   setup                  172      -0.5  scan_in[13]
    slow_1p08V_125C   clock-to-output max    123       9.9  scan_out[50]
    slow_1p08V_125C   clock-to-output min    123       8.6  scan_out[16]
    fast_1p32V_m40C   clock-to-output max    123       2.0  scan_out[50]
    model against flat: PASS

``make check-handoff-bad``, run on the views of the third layout, failed
each damaged copy (LEFs, GDS, SPEF and SDC) as it should.

49.10 Merged DRC
================

``make check-merged-drc`` ran once in full on the top's GDS of this release
(``fae5de92``) with ``MERGED_DRC_THREADS=3`` and
``MERGED_DRC_TIMEOUT=14400``, in the working tree on the same GDS files::

    MERGED DRC PASS: 590 rules, 0 markers, 32 in the kit's cells, 8347 s

The 32 markers in the kit's SRAM cell are those of run 043. Two earlier
runs on the GDS of the third and fourth layouts were stopped when those
layouts were replaced. The damaged copy was not run again, since its driver
is unchanged since run 043.

49.11 CI
========

``.ci/run`` ran in a fresh clone of ``d8523b7`` with an empty home folder,
``CI=true`` and ``CI_CORES=4``, beside the clean build and the engine's
extra rules, and ended with ``ci: 31 passed, 0 failed`` in 44.3 minutes.
The five new steps (the crossing and reset cuts with their deliberate
misses, and the frame case) passed. The commits after ``d8523b7`` change
the top's ECO script and the recorded figures, which no CI step reads. No
run on 8 or more cores was made, so the aim of 20 minutes was not measured
again.

49.12 Not run and open
======================

Not run: the extra-rules configurations as whole runs (their DRC alone was
run), LVS of the merged GDS, density and fill, the merged DRC's damaged
copy, the draws at seeds 2 and 3 at both levels, the register crossing
probe and the pass-end stall check on the routed netlists, the reset cuts
and the crossing cut on the routed netlists (both run on the RTL only, the
crossing cut with modelled delays), the frame case at the top (it runs at
the engine's ports, since the top testbench holds 256 blocks of samples),
and the four-state simulator on the new cases.

The following stay open:

* The top's draw over all modules: 25 of 30 against 26, the most that a
  port-level bench reaches, with the ``tool:`` row of ``signoff/pending``.
* The engine's 45,053 placed cells against 44,000.
* CI took 44.3 minutes on 4 cores, over the aim of 20.
