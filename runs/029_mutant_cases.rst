=========================================
029 Top survivors 8 and 90, PERIOD_MAX
=========================================

Run 023 (section 23.3) left two top survivors that needed new cases: mutant
8, which inverts ``reg_wdata[1]`` in engine 0's clear of
``STATUS.symbol_drop``, and control mutant 90, which inverts bit 3 of the
period count. The top's mutant check was run again on ``2a4de0e`` to see
where they stand. Both are caught by the cases of ``ddb8ad4`` (section
23.7), so no case was changed here and the cases were not regenerated.

Reading the bench against the interface showed one weakness. ``PERIOD_MAX``
was held only to its bound of 8,192 cycles, so a ``PERIOD_MAX`` that never
loads, or that follows ``PERIOD_LAST``, passed every run. Two checks of
``PERIOD_MAX`` and ``PERIOD_LAST`` were added to the bench. The design was
not changed.

29.1 Figures
============

The top's figures before and after the new checks are listed in the
following table (``signoff run signoff/eddy_pic.toml --only
design,bench,mutants -j 6``, seed 0). The run with the checks was made
twice, with the same verdicts. The bars are 85% of 30 and 70% of 20.

=========  ==================  ==================
Draw       ``2a4de0e``         ``b0cd374``
=========  ==================  ==================
All        26 of 30 (86.7%)    26 of 30 (86.7%)
Control    14 of 20 (70%)      15 of 20 (75%)
=========  ==================  ==================

The control figure rose by one, but not through the new checks. The runs
drew different control mutants from the same RTL and seed. The first drew
``seg_s == 6'd32`` stuck at 0 in the despread sequencer (``rtl/eng_seq.sv``,
line 376), which survived as number 100. Both later runs left it out and
drew ``issue`` stuck at 0 in the residual's lane pop (``rtl/top_resid.sv``,
line 306) instead, which ``r1_parity`` catches. The cause was not found, and
the same mutant had come and gone between the runs of section 23.7. No
mutant of either draw lies in the period registers, so the new checks
changed no verdict. With the checks, the survivors are 7, 17, 18 and 29
over all, and 92, 95, 97, 104 (``last_issue``) and 107 (``hold_wdata``) in
control logic. Mutant 108 was set aside by the sign-off's own rule.

Each mutant run took about 17 minutes. The sign-off's bench check noted
that the runs took 47 s and 44 s in all with the checks, against 32.5 s
before, over the 40 s that it advises. Run one after another on the same
loaded machine, the twelve runs took 33.5 and 34.5 s with the old bench and
33.0 and 37.9 s with the new one, and the workload simulates 20 cycles more
(88,844), so the difference is put down to the machine's load.

29.2 Survivors 8 and 90
=======================

Every run lists mutant 8 as caught by ``symbol_drop`` and mutant 90 as
caught by ``r5_slot``. In ``symbol_drop`` every engine drops (2, 3, 1 and 2
user blocks), and the bench then writes 0 and 1 to each engine's
``STATUS`` and reads the flag after each write. The ``r5_slot`` periods last
5,080 cycles, an even length with bit 3 set. Both mutants were also put by
hand into copies of the RTL outside the repository and run in Verilator,
where they failed with::

    BENCH FAIL: STATUS.symbol_drop of engine 0 cleared by writing 0
    BENCH FAIL: STATUS.overrun is 1, but period 5 fell due 5077 cycles after period 4 started, which took 5072

The second line is the same in the four-state simulator. On that copy the
workload prints ``FIGURE block_cycles 5316`` and passes (section 29.4).

29.3 Checks added
=================

In the workload, the bench reads ``PERIOD_LAST`` and ``PERIOD_MAX`` 48
sample lines before every period start and once more at the end, so every
period since the reset is read once. The reads gave the following lengths
in both simulators.

===============================  ==========================================
Read                             ``PERIOD_LAST``
===============================  ==========================================
before periods 1 to 4            4,849, 5,077, 5,201, 5,201
before periods 5 to 8            5,324
at the end (period 8)            5,320
===============================  ==========================================

``PERIOD_MAX`` must equal the longest ``PERIOD_LAST`` read so far, and
``PERIOD_LAST`` must be nonzero and no longer than the cycles between its
period's start and the read. Because the last period is 4 cycles shorter
than the longest, a ``PERIOD_MAX`` that follows ``PERIOD_LAST`` is seen at
the end. These reads and the case's register operations share the port, so
a transfer now waits until the port is free.

In the due-time run (``r5_slot``), ``PERIOD_MAX`` is read after each judged
period. It must not be below ``PERIOD_LAST``, and after a period that set
``STATUS.overrun`` it must exceed the bench's due time by more than 2 cycles.

Each check was seen to fail on a copy of the RTL outside the repository
with one change in ``top_seq``. The results in Verilator are listed in the
following table. The bench before the change passed every run on the first
two copies.

=================================  ========================  ======================================================
Change                             Bench before the change   Bench with the checks
=================================  ========================  ======================================================
``PERIOD_MAX`` never loads         all 12 runs pass          workload: "PERIOD_MAX is 0 before period 1, but the
                                                             longest of 1 PERIOD_LAST reads is 4849"; r5_slot:
                                                             "PERIOD_MAX is 0, below PERIOD_LAST 5080 of period 4"
``PERIOD_MAX`` loads in every      all 12 runs pass          workload: "PERIOD_MAX is 5320 at the end, but the
period end                                                   longest of 9 PERIOD_LAST reads is 5324"
``PERIOD_LAST`` never loads        r5_slot fails             workload: "PERIOD_LAST is 0 before period 1, but
                                                             period 0 started 7426 cycles earlier"
period count never restarts        all 12 runs fail          workload: "PERIOD_LAST is 16383 before period 1,
                                                             but period 0 started 7426 cycles earlier"
mutant 90                          r5_slot fails             r5_slot fails as before, and also logs "PERIOD_MAX is
                                                             5072, but STATUS.overrun shows that period 4 took more
                                                             than the 5077 cycles to its due time``
=================================  ========================  ======================================================

All five copies gave the same results in the four-state simulator. The old
bench already failed the last two copies, on ``STATUS.overrun`` in
``r5_slot`` and on the bound of ``PERIOD_MAX`` in every run. A bench copy
that reads the period registers only once a period has started failed on
its own timing check (``the period reads before period 1 ended at sample
line 1283, after it started``). The workload run on the ``reset_core`` case
failed with ``period lengths can't be read: the case needs a strobe and no
resets``. With the correct RTL every run passes in Verilator and in the
four-state simulator (``tb/run_bench.sh`` with and without
``--simulator``), and the workload
still prints ``block_cycles 5324``, ``bank_latency_cycles 5`` and
``bank_latency_spread_cycles 0``.

29.4 Weaknesses and what was not run
====================================

The bench has no count of its own that can judge ``PERIOD_LAST`` in the
workload. At the real sample rate no port shows when a pass B ends. Only
``STATUS.overrun`` against a due time does, which needs the sample
spacing of the due-time run. Mutant 90 therefore reads 5,316 in the
workload and passes there, and only ``r5_slot`` catches it. The overrun
bound on ``PERIOD_MAX`` in ``r5_slot`` fired only after the older
``PERIOD_LAST`` check on the same run, because a ``PERIOD_MAX`` that the
overrun contradicts is also below ``PERIOD_LAST`` or comes with a wrong
``PERIOD_LAST``.

The engine's sign-off runs the same bench, with the workload among its
five runs, so its check was run once with the new checks (``signoff run
signoff/eddy_engine.toml --only design,bench,mutants -j 6``). It caught 28
of 30 (93.3%) and 19 of 20 in control logic (95%), the figures of run 026,
with survivors 26 (``frame_mod``), 29 (``d_rec`` bit 92) and 97
(``fetch_beta``). It took 3.9 minutes. The generator's tests (29 passed)
and the check that the committed cases equal a fresh generation
(``scripts/check_cases.sh``) passed on the unchanged cases. Coverage, gate-level simulation and the whole
sign-off were not run. Mutant 100 of the first run and the change in the
draw were not looked into further.
