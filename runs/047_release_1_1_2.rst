=====================
047 Release 1.1.2
=====================

Release 1.1.2 changes no RTL, constraint or layout script of release 1.1.1,
and both GDS files come out byte for byte those of runs 039 and 044. Its
bench ends the four reset runs with the reset trials of run 046 and reads
the period registers before period 0 and against their least length, the
overload run of run 045 joins CI, and CI runs its steps side by side.

Sign-off and the own scripts ran in a fresh clone of ``eb2e2d6``
(``build`` a link to an empty folder) at 8 threads. CI's trial, the mutant
draws of section 47.6 and the merged DRC ran beside them, so the machine's
load stood between 10 and 20 on its 15 cores for most of the time.

47.1 Clean build and sign-off
=============================

``make signoff`` rebuilt both levels from the committed files, ran both
whole sign-off runs and the own scripts in 71.7 minutes, and ended with
exit 0::

    SIGNOFF PASS eddy_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN eddy_pic (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults
    scan flush summary: engine PASS, top PASS
    reset x-check good: PASS (1 s)
    FLAT TIMING PASS: eddy_pic
    CLOCK SLEW PASS: every clock pin at most 0.25 ns, build/clock_slew/summary.txt
    TARGETS PASS

The top is open on its draw over all modules alone::

    OPEN  mutants      1 of 2 items passed, 2226 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (4 others proved equivalent)

Its control draw passes at 14 of 20, and the pending row of the draw over
all modules starts with ``tool:`` (run 046). The lock check is not
applicable in a clone without the locked files beside it, and ``signoff
lock`` in the working tree passes. The GDS files have sha256 prefixes
``90a9d835`` for the engine and ``c145addc`` for the top. The figures
against those of release 1.1.1 are listed in the following table.

=========================================  ===============  ===============  ===============  ===============
Figure                                     Engine, 1.1.1    Engine, 1.1.2    Top, 1.1.1       Top, 1.1.2
=========================================  ===============  ===============  ===============  ===============
Setup slack, slow (ns)                     +0.617           +0.617           +0.146           +0.146
Hold slack, fast (ns)                      +0.029           +0.029           +0.040           +0.040
Router violations, DRC markers             0, 0             0, 0             0, 0             0, 0
IR drop                                    0.031%           0.031%           0.060%           0.060%
Power, typical, workload (mW)              16.16            16.16            110.23           110.23
Placed cells                               44,131           44,131           59,741           59,741
Flops                                      8,091            8,091            7,557            7,557
Coverage, lines and branches               99.1%, 97.7%     99.1%, 97.7%     99.3%, 98.4%     99.3%, 98.4%
Mutants, all and control, seed 0           96.7%, 85%       96.7%, 85%       76.7%, 65%       76.7%, 70%
``FIGURE`` block, latency, spread          5333, 5, 0       5333, 5, 0       5333, 5, 0       5333, 5, 0
Bench runs, all together (s)               22.3             22.0             42.1             39.2
=========================================  ===============  ===============  ===============  ===============

The workload's two new register reads before period 0 moved the powers by
less than 0.01 mW (engine 16.155, top 110.228), within the 2% of sign-off's
record check. The bench runs of the top took 39.2 s in all, under
sign-off's guidance of 40 s, with other runs beside them. The same runs
took 67 s in run 046 under a heavier load, so the figure follows the
machine's load more than the bench.

47.2 Own scripts
================

All 12 engine chains and 57 top chains flushed on the routed netlists, and
the four-state reset check ran 60,000 cycles with 168,808 checks and 0
errors. Flat timing passed in every mode at both corners with func setup
+0.171 ns and hold +0.029 ns, and the insertion delay from the top's
``clk`` pin is 3.104 to 4.081 ns at the slow corner against 5.10, as in run
044. The worst clock-tree pin is the top's ``clkbuf_2_2__f__01431_/A`` at
0.176 ns. The engine's utilization is 51.74%, both channels are 37.80 um,
and the IR drop of both levels is 0.091%.

47.3 Release runs
=================

``signoff run signoff/eddy_engine.toml --release`` ended ``SIGNOFF PASS
eddy_engine: 29 passed`` in 18.4 minutes. ``signoff run signoff/eddy_pic.toml --release`` ended in 33.0 minutes
with::

    FAIL  mutants      1 of 2 items passed, 1970 s
    SIGNOFF FAIL eddy_pic (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

A release allows no open item, so the top's open draw over all modules
fails it, as in runs 039 and 044, and its control draw passes. Every other
check passed with the figures of section 47.1. The top's bench runs took
53 s in all here, with the merged DRC and CI's trial beside it. The release runs
used the configurations without the kit's extra rules, since both GDS
files are those on which runs 026, 030 and 039 passed them.

47.4 Netlists and probes
========================

``scripts/netlist_bench.sh --jobs 2 --bad test=`` ran all twelve bench runs
on the routed netlists of both levels, the reset trials included, and each
passed, with ``FIGURE`` 5333, 5 and 0 in the workload. The build took 456 s
and the runs 564 s. The deliberate miss, one expected symbol word changed,
failed as it should.

``scripts/pass_end_stall.sh --netlist`` passed the runs ``backpressure`` and
``symbol_drop`` on the same netlists. In every engine a symbol word was held
against a low ``sym_ready`` at the rise of ``ctl_done`` and through 163 to
166 idle cycles (``backpressure``) and 8,916 (``symbol_drop``), as in run
044. ``scripts/crossing_probe.sh --netlist`` passed with the fastest gap
of 17 cycles over 7 write pairs after a ``COMMIT``, against a copy of 8
cycles, and every symbol and read-back bit-exact, as in run 044.

47.5 Hand-off views
===================

``make handoff`` built the 24 files of both levels in 172 s, with
``MANIFEST.txt`` naming commit ``eb2e2d658de3`` and a clean tree, and its
read-back passed. Model against flat is listed in the following excerpt,
in ps::

    corner            check                ports  worst_ps  port
    slow_1p08V_125C   clock-to-output max    123       7.1  scan_out[36]
    slow_1p08V_125C   clock-to-output min    123       8.5  scan_out[13]
    fast_1p32V_m40C   clock-to-output min    123       5.7  scan_out[12]
    model against flat: PASS

No figure is further than 8.5 ps from flat, against the tolerance of 50 ps,
as in run 044. ``make check-handoff-bad`` failed each of the five damaged
copies (LEFs, GDS, SPEF and SDC) as it should.

47.6 Mutant draws
=================

The seed-0 draws are those of section 47.1. The draws at seeds 2 and 3 ran
in a clone of ``eb2e2d6`` with ``signoff run signoff/NAME.toml --only
mutants --seed S``, each with its own ``--out``, beside the release run.
The figures are listed in the following table beside those of release
1.1.1 (run 044). The bars are 26 of 30 over all mutants and 14 of 20 in
control logic.

=======  ====  ===============  ===============  ===============  ===============
Level    Seed  All, 1.1.1       Control, 1.1.1   All, 1.1.2       Control, 1.1.2
=======  ====  ===============  ===============  ===============  ===============
engine   0     29 of 30         17 of 20         29 of 30         17 of 20
engine   2     29 of 30         16 of 20         29 of 30         17 of 20
engine   3     27 of 30         16 of 20         27 of 30         16 of 20
top      0     23 of 30         13 of 20         23 of 30         14 of 20
top      2     24 of 30         16 of 20         24 of 30         16 of 20
top      3     22 of 30         15 of 20         22 of 30         15 of 20
=======  ====  ===============  ===============  ===============  ===============

The engine's draws meet both bars at every seed, and the top's meet the
control bar at every seed and miss the bar over all mutants at every seed.
The draw with the engine kept out (``signoff/eddy_pic.top_draw.toml``,
seed 0), which judges the top's own logic as a record, ran in the same
clone after the release runs in 219 s::

    PASS  mutants      3 of 3 items passed, 219 s
    ... 'all': 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    ... 'control': 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

It caught 12 of 20 control mutants in run 044. Keep 108 is now caught by
the workload's period reads and the request synchronizer's stage 1 by the
reset trials, so the top's own logic meets both bars. Its survivors are
those of run 044 under the same numbers, less those two.

47.7 CI
=======

``scripts/ci.sh`` now takes every step's cores from a pool of ``CI_CORES``
(by default all of them). The top's sign-off gets two thirds and starts
first, the engine's a quarter, the flow chain what is left, and the
one-core steps start as cores free up, the longest probe first. Each step
and its deliberate miss stayed, and so did the closing line. The times
below were measured with ``.ci/run`` in fresh clones with an empty home
folder, with other runs on the machine.

=========================  ==================  ==================  ==================
Step                       Before, 5 cores     After, 6 cores      After, 8 cores
=========================  ==================  ==================  ==================
Probe group (wall time)    284                 beside the rest     beside the rest
``signoff_engine``         536                 952 (-j 2)          837 (-j 2)
``signoff_top``            1,604               1,881 (-j 4)        1,464 (-j 5)
Flow and early runs        305                 584                 469
Total                      2,745               1,884               1,467
Load during the run        7.5 to 15.2         7.2 to 20.9         13.7 to 21.9
=========================  ==================  ==================  ==================

The times are in seconds. The "before" run is of ``666b5f3``, the others of
the branch that became ``4b7c338``. The top's sign-off step sets the total,
and its mutant draw takes most of it, since each of its 14 survivors runs
every bench run. The work is about 12,500 core-seconds, so the aim of 20
minutes needs 11 or more cores. A run with the machine's 15 was not made.
The trial of the release in a fresh clone of ``4b7c338`` with an empty home
folder ran with ``CI_CORES=6`` beside the release runs and the merged DRC
and ended ``ci: 24 passed, 0 failed`` in 1,832 s. The top's sign-off step
took 1,830 s at ``-j 4`` and set the total, and the new ``overload`` and
``overload_bad`` steps took 80 and 78 s on one core each.

47.8 Bench time
===============

A profile of the ``config`` run put nearly all the bench's time in the
design itself (engines 42%, top 31%, trigger evaluation 12%), and
Verilator's scheduling of the bench at about 4%. The twelve runs take about
1.01 million cycles. In every run the last symbol arrives 1,020 to 1,100
cycles after the last sample, while each case waits 6,096 cycles after it
(8,996 in ``backpressure`` and 30,096 in ``symbol_drop``). Sizing that tail
from the cycle budget, and adding a stall's length only where the stall
reaches past the last sample, saved 58,310 cycles (5.7%) in a scratch copy,
and sign-off's bench check went from 43.7 s to 39.2 s with every run
passing. It also shortens the watch for a stray symbol after the last
expected one from about 5,000 cycles to about 2,150, so it was not taken
into this release, whose bench may not loosen a check. It changes every
case except the workload and stays proposed for the next release.

47.9 Merged DRC
===============

``make check-merged-drc`` ran once in full with the committed driver, on
the top's hand-off GDS of release 1.1.1 (sha256 prefix ``c145addc``, the
GDS of this release), with ``MERGED_DRC_THREADS=2`` and
``MERGED_DRC_TIMEOUT=14400``, beside the other runs of this record::

    part    mode     threads  rules  markers  kit  seconds
    main    deep     1        581    0        32   11508
    wells   deep     1        9      0        0    11508
    kit      metal1_pin_Offgrid RM_IHPSG13_1P_BLDRV 16
    kit      metal1_pin_Offgrid RM_IHPSG13_1P_BLDRV$1 16
    MERGED DRC PASS: 590 rules, 0 markers, 32 in the kit's cells, 11508 s

The 32 markers in the kit's SRAM cell are those of run 043, set apart with
their reason, and no marker lies in the project's shapes. The main rules
took 3.2 hours under this load against 2.8 in run 043. The damaged copy
was not run again. Its driver steps have not changed since run 043.

47.10 Older release rebuilt
===========================

``make layouts`` in a fresh clone of ``51cb1b4`` (release 1.1.1) gave both
GDS files byte for byte, ``90a9d835`` and ``c145addc``, in 5.9 minutes.
Releases 1.1 and 1.0.1 were rebuilt from their commits in run 044, and the
layout inputs have not changed since release 1.1.1.
