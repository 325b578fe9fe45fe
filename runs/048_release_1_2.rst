=====================
048 Release 1.2
=====================

Release 1.2 fixes finding Q22 at its cause. At 8 cycles a sample a block
comes every 4,096 cycles and a period takes about 5,300, so a waiting period
must sometimes be dropped. The engine stepped a user's frame position and
code-state slot once a period, and after a dropped period every later block
was despread and respread with code states four blocks old (run 045). The
specification now states the overload rule (section 2.4), and every block
that is sent keeps the frame position, code states and configuration of its
own number. The interface keeps its 8-cycle spacing.

48.1 Cause and fix
==================

The top still drops a waiting period when the next one falls due, which
costs blocks m-1 and m. The changes are listed in the following table.

==============  ==============================================================
Unit            Change
==============  ==============================================================
``top_seq``     counts drops in ``PERIOD_DROPS``; pass A's respread block is
                valid only when blocks m-2 and m-1 both are, so a stage-2
                change that never ran is not respread
``top_cfg``     reads ``PERIOD_DROPS`` at 0x006
``eng_seq``     tells a pass A after a drop from two bits of ``ctl_period``,
                steps the frame state one or two blocks in one pass, with the
                dropped block's own enable bits; after a drop reads the code
                states of the dropped block and steps them 256 chips in 32
                cycles before the write-back; a user whose estimate carried
                marks clear becomes warm only at a pilot
``eng_cfg``     three waiting sets in four set slots (a late period can start
                after the strobe of block m+2), each set's enable bits in
                flops, the marks of a dropped block's set carried to the next
``eng_state``   reads the dropped block's code slot and holds the write-back
                for the catch-up
``eng_code``    steps each user's despread state on its own catch-up enable
==============  ==============================================================

The engine's ports, the abstract, the budgets, the outlines, the floorplan
and the pin plan are unchanged.

A first draft dropped a waiting period at sample 496 of the next block,
before the strobe of block m+2, so that two waiting sets would do. Run on
``r5_rate`` at 8 cycles it dropped periods 2, 5 and 8, one in three, where
the replacement rule of release 1.1.2 drops one in 4.4 (section 48.3). The
replacement rule was kept, and the engine gained its third waiting set.

48.2 Review
===========

The rule went to two reviewers with the requirements and the changed
sections only, the first on the draft and the second on the rule as
released. Their faults, merged, are findings Q24 to Q35 of the design
review (section 6), with Q36 and Q37 found while the rule was written. Four
changed the RTL: the frame start at a dropped block (Q24), the dropped
block's own enable bits (Q25), the wait for a pilot after carried marks
(Q26) and the third waiting set (Q36). Both found finding Q29, a running
user's frame restarted when the block count comes round to
``USER_FRAME_u``, present since release 1.0 and left for the next release.

48.3 Overload runs
==================

The model takes the dropped periods as an input, because which periods are
dropped follows from the cycle timing (Eddy-PIC reference model). Two kinds
of check hold the RTL to it.

``scripts/overload.sh`` binds ``scripts/overload_probe.sv`` into the top's
bench, which prints every due time, start, end, drop, core reset and symbol
word, and ``scripts/overload_replay.py`` checks the drop rule against the
due times, runs the model with the drops seen and compares every word sent.
Each of its three cases is a CI step of its own. Its lines on the RTL of
the release commit, in the clone of section 48.6, were the following (2.5
minutes on 2 jobs)::

    rate, r5_overload +spacing=8 +overload: PASS, 8998 symbols, drops [4 9 13 17 ... 155 159 163], STATUS 0x00000004, PERIOD_DROPS 38, overload replay: PASS, 8998 words bit-exact, 38 periods dropped
    rate, r5_rate +spacing=8 +overload: PASS, 200 symbols, drops [4 9], STATUS 0x00000004, PERIOD_DROPS 2, overload replay: PASS, 200 words bit-exact, 2 periods dropped
    rate, r5_rate +spacing=9 +overload: PASS, 300 symbols, drops [8], STATUS 0x00000004, PERIOD_DROPS 1, overload replay: PASS, 300 words bit-exact, 1 periods dropped
    rate, r5_rate +spacing=10 +overload: PASS, 400 symbols, drops [], STATUS 0x00000004, PERIOD_DROPS 0, overload replay: PASS, 400 words bit-exact, 0 periods dropped
    return, r5_overload +spacing=8 +spacing_until=16384 +overload: PASS, 15656 symbols, drops [4 9 13 17 21 26], STATUS 0x00000004, PERIOD_DROPS 6, overload replay: PASS, 15656 words bit-exact, 6 periods dropped
    reset, overload_reset +spacing=8 +overload: PASS, 300 symbols, drops [4 4], STATUS 0x00000004, PERIOD_DROPS 1, overload replay: PASS, 300 words bit-exact, 2 periods dropped
    overload: PASS

The same cases on the RTL of release 1.1.2 (``eb2e2d6``, ``--rtl``) fail,
all but ``r5_rate`` at 10 cycles, at which no period is dropped::

    rate, r5_rate +spacing=8 +overload: FAIL, replay: FAIL period 4 after 0 core resets had not started when period 5 fell due at 26709, but was not dropped; no period dropped at 8 cycles a sample
    reset, overload_reset +spacing=8 +overload: FAIL, BENCH FAIL: read of 0x006 (regs.hex line 43): got 0x00000000, expected 0x00000001; replay: FAIL period 4 ...

``scripts/overload.sh --bad`` runs 14 altered inputs, one drop left out,
one word changed, ``PERIOD_DROPS`` raised by one and ``fifo_overflow`` set in
each case, the return moved to the first drop's block and the last start
made a cycle late, and each fails for its own reason.

``r5_drop`` brings the overload into the bench's own runs and into the
engine's sign-off bench, which has no probe. Its case is written with the
RTL's drops of periods 4 and 9, and engine 0's user 0 starts a new frame at
dropped block 4. It compares every word and requires ``overrun`` set and
``PERIOD_DROPS`` at 2. On release 1.1.2 it fails at the first word of block
5, which release 1.1.2 despreads with the code states of block 1, so it is
finding Q22's failing case::

    test=r5_drop,spacing=8,drops=2   2168 ms  FAIL  BENCH FAIL: symbol of user 4 differs: got 0x0a80fcfc, expected 0x0a80ecbf (symbols.hex line 46)

The model was run against the RTL on all three cases at 8, 9 and 10 cycles
a sample before the cases were committed, and every word matched. At 8
cycles ``r5_overload`` drops 38 of its 166 periods, about one in 4.4, and
its longest period took 5,396 cycles.

48.4 Layouts
============

Both levels went through the flow three times at 8 threads with the
outlines, die, floorplan, pin plan and scripts of release 1.1.2. The final
figures of each are listed in the following table.

======================================  =============  =============  =============  =============
Figure                                  1.1.2          ``196d558``    ``d1d7e55``    ``295ac0f``
======================================  =============  =============  =============  =============
Engine cells placed                     44,131         46,111         45,197         44,650
Engine global route overflow            76             1,583          34             6
Engine setup, hold (ns)                 +0.586, 0.047  +0.241, 0.072  +0.581, 0.077  +0.525, 0.075
Engine insertion, slow (ns)             1.72 to 2.14   2.06 to 2.68   1.75 to 2.17   1.78 to 2.26
Engine utilization                      51.7%          52.7%          52.5%          52.0%
Top setup after the ECO (ns)            +0.098         +0.118         -0.159         +0.066
Top insertion to registers, slow (ns)   1.51 to 4.24   1.19 to 4.82   1.42 to 4.50   1.46 to 4.29
Top cells placed                        59,741         62,052         63,946         61,639
======================================  =============  =============  =============  =============

The first RTL (``196d558``) left synthesis 0.28 ns short on a path of the
gain computation that the change does not touch, and the engine's placement
came out congested along its west edge (1,583 tracks over at global route,
with ``u_seq.r_rec`` and clock nets in the hot gcells). Its clock tree grew
to 2.68 ns, and the top, whose bank trunk is balanced against the engines,
reached 4.82 ns at its registers, over the 4.6 ns of the insertion split.
The second RTL (``d1d7e55``, with the enable bits and the pilot wait) met
the split, but the top's ECO ended 0.159 ns short on the solver's path from
``u_solve.count`` to ``u_solve.ld_i``, also untouched by the change. The
patch's own logic was then cut: the frame state steps one or two blocks in
one pass instead of two chained ones, and the drop and the set's age are
told from two bits, which the invariants allow (``295ac0f``). ``eng_seq``
fell from 2,441 to 2,296 cells alone, both levels met every target, and the
release builds these layouts byte for byte. The declarations moved for the
four-state simulator afterwards (``2d2bf37``) give the same netlist.

48.5 Before and after
=====================

The figures of release 1.2 against those of release 1.1.2 are listed in the
following table, from the sign-off runs of section 48.6 and run 047, at the
typical corner on the workload for the powers.

=========================================  ===============  ===============
Figure                                     Release 1.1.2    Release 1.2
=========================================  ===============  ===============
Engine cells placed, without fill          44,131           44,650
Engine flops                               8,091            8,122
Engine cell area, without fill and SRAMs   856,088 um2      862,862 um2
Engine power                               16.16 mW         16.27 mW
Top power, four engines included           110.23 mW        111.65 mW
``FIGURE block_cycles``                    5,333            5,333
Longest period at 8 cycles a sample        5,391 (run 045)  5,396
=========================================  ===============  ===============

The change's own cells come from ``make unit-cells``, which synthesizes each
changed unit alone at the core clock, on the RTL of release 1.1.2 (unpacked
from ``eb2e2d6`` into ``UNIT_RTL``) and on that of release 1.2. They are
listed in the following table as cells (flops).

==============  ===============  ===============  ===============
Unit            Release 1.1.2    Release 1.2      Change
==============  ===============  ===============  ===============
``eng_seq``     2,093 (705)      2,296 (717)      +203 (+12)
``eng_cfg``     1,629 (433)      1,693 (452)      +64 (+19)
``eng_code``    1,139 (200)      1,134 (200)      -5
``eng_state``   3,541 (163)      3,505 (163)      -36
``top_seq``     485 (116)        541 (128)        +56 (+12)
``top_cfg``     803 (190)        809 (190)        +6
==============  ===============  ===============  ===============

The engine's units gain 226 cells and 31 flops alone. Synthesis of the whole
engine gives 413 cells more (35,632 against 35,219), since the flat netlist
restructures the logic around the changed units, and the layout adds 106
more, among them 141 slew buffers more and 45 hold and 24 clock buffers
fewer.
The engine's 44,650 placed cells are 650 over the target of 44,000, 519 of
them from the fix. The row in ``signoff/pending`` says so.

48.6 Clean build and sign-off
=============================

``make signoff`` ran at 8 threads in a fresh clone of ``c5ef8b5`` with
``build`` a link to an empty folder. It rebuilt both levels, byte for byte
the GDS files of the layouts of section 48.4 (``995d8f40`` for the engine
and ``6f3e0310`` for the top), ran both whole sign-off runs and the own
scripts in 58.9 minutes, and ended with exit 0::

    SIGNOFF PASS eddy_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN eddy_pic (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults
    scan flush summary: engine PASS, top PASS
    reset x-check good: PASS (1 s)
    FLAT TIMING PASS: eddy_pic
    CLOCK SLEW PASS: every clock pin at most 0.25 ns, build/clock_slew/summary.txt
    TARGETS PASS

The top is open on its draw over all modules alone::

    OPEN  mutants      1 of 2 items passed, 1842 s
            fail all: 80 % (at least 85), 24 of 30 caught (5 others proved equivalent)

Its control draw passes at 14 of 20, and the pending row starts with
``tool:``. Three earlier clean builds were stopped. That of ``b8d94ac`` ran
the engine's sign-off bench without an overload run, and that of
``55ecefe`` without the frame start at a dropped block (section 48.9). That
of ``5146645`` found the top's bench at 13 runs, where sign-off allows 12
(``fail bench/runs: 13 runs (at most 12)``), so ``r5_drop`` left the top's
list. All rebuilt the same GDS files.

The figures against those of release 1.1.2 are listed in the following
table.

=========================================  ===============  ===============  ===============  ===============
Figure                                     Engine, 1.1.2    Engine, 1.2      Top, 1.1.2       Top, 1.2
=========================================  ===============  ===============  ===============  ===============
Setup slack, slow (ns)                     +0.617           +0.585           +0.146           +0.127
Hold slack, fast (ns)                      +0.029           +0.069           +0.040           +0.086
Router violations, DRC markers             0, 0             0, 0             0, 0             0, 0
Power, typical, workload (mW)              16.16            16.27            110.23           111.65
Placed cells                               44,131           44,650           59,741           61,639
Flops                                      8,091            8,122            7,557            7,569
Coverage, lines and branches               99.1%, 97.7%     98.7%, 97.2%     99.3%, 98.4%     98.4%, 97.2%
Mutants, all and control, seed 0           96.7%, 85%       96.7%, 80%       76.7%, 70%       80%, 70%
``FIGURE`` block, latency, spread          5333, 5, 0       5333, 5, 0       5333, 5, 0       5333, 5, 0
=========================================  ===============  ===============  ===============  ===============

48.7 Own scripts
================

All 12 engine chains and 57 top chains flushed on the routed netlists, and
the four-state reset check ran 60,000 cycles with 168,808 checks and 0
errors. Flat timing passed in every mode at both corners with func setup
+0.126 ns and hold +0.069 ns. The insertion delay from the top's ``clk``
pin is 3.100 to 4.081 ns at the slow corner against 5.10, split into the
top trunk at 1.375 to 1.555 ns (1.80), the top's registers and banks at
3.393 to 4.081 ns (4.60) and each engine's tree at 1.720 to 2.208 ns (2.80).
The worst clock-tree pin is the top's ``u_bank.g_bank[7].u_gate.u_gate/CLK``
at 0.221 ns. The engine's utilization is 52.02%, both channels are 37.80
um, and the IR drop is 0.025% in the engine, 0.060% in the top and 0.085%
in all.

48.8 Release runs and extra rules
=================================

``signoff run signoff/eddy_engine.toml --release``, with its own ``--out``
in the clone of ``c5ef8b5``, ended ``SIGNOFF PASS eddy_engine: 29 passed``
in 14.7 minutes, with ``release: true`` in its report.
``signoff run signoff/eddy_pic.toml --release`` followed it and ended in
28.3 minutes with::

    FAIL  mutants      1 of 2 items passed, 1686 s
    SIGNOFF FAIL eddy_pic (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

A release allows no open item, so the top's open draw over all modules
fails it, as in runs 039, 044 and 047, with the same 24 of 30, and its
control draw passes. Every other check passed. The top's bench runs took
51 s in all here. Neither release run runs the kit's extra rules on a
design of over 10,000 cells.

The kit's extra rules were run on both GDS files with ``signoff run
signoff/NAME.extra.toml --only drc``, each with its own ``--out``, in the
working tree on the same GDS files. Both passed, the engine in 17.8
minutes and the top in 28.2::

    PASS  drc          3 of 3 items passed, 1065 s     (eddy_engine)
    PASS  drc          3 of 3 items passed, 1692 s     (eddy_pic)
            note: black boxes, not checked inside: eddy_engine (passed in build/signoff/eddy_engine/report.json)
            note: density was not checked

48.9 Mutant draws
=================

The draws at seeds 2 and 3 ran in the working tree with ``signoff run
signoff/NAME.toml --only mutants --seed S``, each with its own ``--out``.
The engine's draws at first missed their bar at seeds 2 and 3, because the
engine's own sign-off bench (``designs/eddy_engine.json``) ran no overload:
its survivors were the catch-up, the third waiting set, the drop test and
the frame state after a drop. ``r5_drop`` joined that bench, and engine 0's
user 0 starts a new frame at dropped block 4 in it. The figures are listed
in the following table. The bars are 26 of 30 and 14 of 20.

==================================  ===============  ===============  ===============
Draw                                Seed 0           Seed 2           Seed 3
==================================  ===============  ===============  ===============
Engine, without ``r5_drop``         27, 15           24, 16           not run
Engine, first ``r5_drop``           not run          26, 16           25, 15
Engine, release                     29, 16           26, 16           25, 15
Top, release                        24, 14           not run          not run
==================================  ===============  ===============  ===============

The engine's seed-0 survivors 7, 29, 97 and 101 of the draw before
``r5_drop``, the drop test, the third set's valid bit and the frame state,
are in ``tests/cases/mutants`` as ``eng7``, ``eng29``, ``eng97`` and
``eng101``, and ``scripts/mutant_check.sh --runs-from
designs/eddy_engine.json PATCH r5_drop`` fails each. The set-aside analysis
of a survivor runs against a time limit, so a draw under load can keep one
that a quieter run sets aside: engine seed-3 mutant 24, a constant of
``desp_send`` in pass A that no output reads, was set aside in one run and
kept in the next.

The top's six survivors of seed 0 are all survivors of release 1.1.2, with
the same changes, and the own checks were run again on this RTL: top 14
proved equivalent (251 of 251 points), top 3, 19 and 29 equal at every port
in all 13 runs, top 17 equal at the top's ports in 13 of 13 runs (the
engines' differ in 5), and top 31 passing all 13 runs. Top 27 of release
1.1.2, ``x_sf`` without a reset, is now proved equivalent by sign-off.
Top 6, engine 0's marks of user 1 inverted at a commit, was caught by
``r5_drop`` in the draw of the stopped build of ``5146645``; its hand patch
``top6`` fails ``config`` as well.

48.10 Netlists, probes and hand-off
===================================

``scripts/netlist_bench.sh --jobs 2 --bad test=`` ran all thirteen bench
runs, the twelve of ``design.json`` and ``r5_drop``, on the routed netlists
of both levels of the first clean build (``5146645``, the same GDS files and
netlists), and each passed with ``FIGURE`` 5333, 5 and 0 in the workload.
The build took 356 s and the runs 569 s. The deliberate miss, one expected
word changed, failed as it should. ``scripts/overload.sh --netlist``
compared the routed netlists with the RTL in all six overload runs::

    netlist r5_overload +spacing=8 +overload: 8998 symbol words, STATUS, PERIOD_DROPS and verdict as the RTL
    netlist r5_rate +spacing=8 +overload: 200 symbol words, STATUS, PERIOD_DROPS and verdict as the RTL
    netlist r5_rate +spacing=9 +overload: 300 symbol words, STATUS, PERIOD_DROPS and verdict as the RTL
    netlist r5_rate +spacing=10 +overload: 400 symbol words, STATUS, PERIOD_DROPS and verdict as the RTL
    netlist r5_overload +spacing=8 +spacing_until=16384 +overload: 15656 symbol words, STATUS, PERIOD_DROPS and verdict as the RTL
    netlist overload_reset +spacing=8 +overload: 300 symbol words, STATUS, PERIOD_DROPS and verdict as the RTL

It took 33.6 minutes on 2 jobs, 374 s of it the netlist build.
``scripts/pass_end_stall.sh --netlist`` passed ``backpressure`` and
``symbol_drop`` on the netlists of ``c5ef8b5``, with 163 to 166 and 8,916
idle stall cycles, as in run 047. ``scripts/crossing_probe.sh --netlist``
passed with the fastest gap of 17 cycles over 7 write pairs, as in run 047.

``make handoff`` built the views of both levels in the clone of ``c5ef8b5``,
and ``scripts/check_handoff.sh`` read them back and passed. Model against
flat is listed in the following excerpt, in ps::

    corner            check                ports  worst_ps  port
    slow_1p08V_125C   clock-to-output max    123       8.8  scan_out[16]
    slow_1p08V_125C   clock-to-output min    123       8.6  scan_out[36]
    fast_1p32V_m40C   clock-to-output max    123      -4.2  scan_out[34]
    model against flat: PASS

No figure is further than 8.8 ps from flat, against the tolerance of 50 ps.
``make check-handoff-bad`` failed each damaged copy (LEFs, GDS, SPEF and
SDC) as it should.

48.11 Merged DRC
================

``make check-merged-drc`` ran once in full on the top's GDS of this
release (``6f3e0310``) with ``MERGED_DRC_THREADS=2`` and
``MERGED_DRC_TIMEOUT=14400``::

    MERGED DRC PASS: 590 rules, 0 markers, 32 in the kit's cells, 8696 s

The 32 markers in the kit's SRAM cell are those of run 043. The damaged copy
was not run again, since its driver is unchanged since run 043.

48.12 Older releases and CI
===========================

``make layouts`` in fresh clones of ``eb2e2d6`` (release 1.1.2) and
``80bac6f`` (release 1.1) gave both GDS files of each byte for byte,
``90a9d835`` and ``c145addc``, in 5.8 and 3.9 minutes.

``.ci/run`` ran in a fresh clone of ``c5ef8b5`` with an empty home folder,
``CI=true`` and ``CI_CORES=4``, beside the sign-off runs, and ended with
``ci: 26 passed, 0 failed`` in 52.5 minutes. A run of ``5146645`` before it
failed its top sign-off step on the 13 bench runs, as the clean build did.
No run on 8 or more cores was made, so the aim of 20 minutes was not
measured again.

48.13 Not run and open
======================

Not run: the extra-rules configurations as whole runs (their DRC alone
was run, as in run 039), LVS of the merged GDS, density and fill, the
merged DRC's damaged copy, the top's draws at seeds 2 and 3, and the
four-state simulator on the overload cases. The bench of the engine
catches the overload logic only through ``r5_drop``, whose case drops two
periods, and the top's draw sees none of it.

The following stay open:

* The top's draw over all modules: 24 of 30 against 26, the most that a
  port-level bench reaches, with the ``tool:`` row of ``signoff/pending``.
* The engine's draw at seed 3: 25 of 30 against 26. Its survivors are
  ``slot_old`` without a reset, two power or timing-only terms of
  ``eng_combine`` and ``eng_respread``, the ``frame_mod`` wrap of a block
  that no case's pilot mask tells apart, and the pass-A constant of
  ``desp_send`` that a quieter run set aside.
* The engine's 44,650 placed cells against 44,000.
* Finding Q29, the frame start register coming round after 4,096 blocks.
* The top's bench runs took 48 s in all in the clean build, over
  sign-off's guidance of 40 s, and CI took 52.5 minutes on 4 cores.
