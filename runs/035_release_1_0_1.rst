=====================
035 Release 1.0.1
=====================

Release 1.0.1 keeps the RTL of ``cd2ffe2`` and the layouts of runs 024 and
025 (GDS sha256 prefixes ``31cbe920`` for the engine and ``048fa9bd`` for
the top). It changes the bench and its cases (run 031), the hand-off
read-back (run 032), the locked limits, which now hold a goal on
``die_area_um2`` at each frozen outline, and the records (runs 033 and 034).
Every run below was made in a fresh clone of the repository with an empty
home folder and 8 threads, at commit ``0638b5f``. The commits after it
change only ``README.md`` and ``runs/``.

35.1 Clean build and sign-off
=============================

The clone was made at ``93f63f2``, where ``make layouts`` rebuilt both
levels from the committed files in 177 s. Both GDS files were byte for byte
those of release 1.0. The clone was then moved to ``0638b5f``, which
changes no layout input, so no layout stage ran again. ``make signoff``
ran both whole sign-off runs and the own scripts in 49 minutes and ended
with exit 0::

    SIGNOFF PASS eddy_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eddy_pic: 31 passed; not applicable: frozen, rebuilt, faults
    scan flush summary: engine PASS, top PASS
    reset x-check good: PASS (1 s)
    FLAT TIMING PASS: eddy_pic
    TARGETS PASS

The engine's goal check now runs, since its limits hold the die-area goal.
Both goals pass, at 2,615,494 um2 against 2,615,500 for the engine and
15,151,285 um2 against 15,151,300 for the die. The figures against those
of release 1.0 are listed in the following table.

=========================================  ===============  ===============  ===============  ===============
Figure                                     Engine, 1.0      Engine, 1.0.1    Top, 1.0         Top, 1.0.1
=========================================  ===============  ===============  ===============  ===============
Setup slack, slow (ns)                     +0.419           +0.419           +0.232           +0.232
Hold slack, fast (ns)                      +0.090           +0.090           +0.087           +0.087
Router violations, DRC markers             0, 0             0, 0             0, 0             0, 0
IR drop                                    0.035%           0.035%           0.063%           0.063%
Power, typical (mW)                        33.5             32.7             189.1            184.2
Utilization (sign-off's)                   52.2%            52.2%            83.6%            83.6%
Placed cells                               46,931           46,931           51,636           51,636
Coverage, lines and branches               99.0%, 96.6%     99.0%, 96.6%     99.3%, 97.9%     99.3%, 97.9%
Mutants, all and control                   93.3%, 95%       96.7%, 95%       86.7%, 70%       86.7%, 80%
``FIGURE`` block, latency, spread          5324, 5, 0       5324, 5, 0       5324, 5, 0       5324, 5, 0
=========================================  ===============  ===============  ===============  ===============

The own scripts gave the figures of run 030. Flat timing of both levels
passed in func, capture and shift at both corners, with func setup
+0.117 ns and hold +0.071 ns. The insertion delay from the top's ``clk``
pin was 2.948 to 3.659 ns slow and 1.215 to 1.524 ns fast, against 5.1 ns.
All 12 engine chains and 57 top chains flushed. The engine's utilization
was 52.18%, both channels 37.80 um, and the IR drop of both levels together
0.098%.

35.2 Power on the longer workload
=================================

The first ``make signoff`` of this release stopped at the engine's record
check::

    FAIL  record       16 of 17 items passed, 0 s
    power_mw: 32.736, recorded as 33.546 (within 0.671)

The workload now ends with a sweep of the shadow registers and a closing
core reset (run 031), so it runs 95,877 cycles against 88,824. Its passes
are unchanged, and the added cycles have little activity, so the average
power over the run falls. The engine's figure was recorded from that run,
the top's was measured by a power check alone on the same clone
(``signoff run signoff/eddy_pic.toml --only power``, 184.17 mW, four
engines at 32.74 mW), and both were written into ``runs/signoff.csv`` with
``scripts/record_signoff.py`` before the whole run of section 35.1. Power on
the same windows as release 1.0 was not measured, so the 1.0 and 1.0.1
power figures are not comparable.

35.3 Release runs
=================

After ``make signoff``, both levels were given the sign-off command's
release run (``--release``, in which nothing may be open), the engine first
and then the top, each with its own ``--out``. Both passed::

    SIGNOFF PASS eddy_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eddy_pic: 31 passed; not applicable: frozen, rebuilt, faults

Each report states ``release: true``. The engine's run took 15.4 minutes
and the top's 27.2. The figures equal those of section 35.1, the draws of
mutants included (engine 29 of 30 and 19 of 20, top 26 of 30 and 16 of 20).
Neither draw held the ``seg_s`` mutant. Both runs noted that the kit's
extra rules were left out, as in every release of over 10,000 cells.

35.4 Hand-off views
===================

After ``make signoff``, ``make handoff`` built every view of both levels
from the final databases and read them back in 151 s. The manifest names 24
files and commit ``0638b5f`` with a clean tree, and its GDS files are those
of section 35.1::

    eddy_engine/eddy_engine.gds   59577028  31cbe92042a656ef...  flow/def2gds.py
    eddy_pic/eddy_pic.gds        143916568  048fa9bd08ed10d6...  flow/def2gds.py

The read-back passed with the pin and metal step of run 032. Every LEF pin
rectangle was covered and labelled (engine 401 on Metal3 and 141 straps on
TopMetal1, top 199, 54 and 46 on Metal2, Metal3 and Metal5 and 372 on
TopMetal2), and no metal lay outside the pins and obstructions of the open
layers (10,115 TopMetal1 shapes of the engine, 14,972 TopMetal2 shapes of
the top). The top's model against flat timing gave the figures of run 030,
with a worst difference of 21.0 ps against 50 ps::

    model against flat: PASS
    hand-off read-back good: PASS (41 s)

``make check-handoff-bad`` then passed on the five damaged copies::

    FAULT eddy_engine Metal3: pin bank_req_addr[0] at (1420.08,1230.84;1420.8,1231.04) is not covered by metal, 0.058 um2 bare
    FAULT eddy_engine TopMetal1: metal outside the LEF's pins and obstructions, 1 piece of 150.000 um2 in all, first at (30,900;45,910)
    hand-off read-back bad: PASS, the damaged LEFs, GDS, SPEF and SDC each failed (49 s)

35.5 Netlist bench
==================

The workload was run on the routed netlists of both levels with the new
bench (``scripts/netlist_bench.sh --jobs 4``), beside the release runs. It
built in 311 s, ran in 80 s and passed with the figures of run 027::

    test=workload                                    80 s  PASS
    FIGURE block_cycles 5324
    FIGURE bank_latency_cycles 5
    FIGURE bank_latency_spread_cycles 0
    netlist bench: PASS

The run therefore also passed the end-of-run register sweep and closing
core reset of run 031 on the routed netlists.

35.6 Not run
============

The kit's extra DRC rules were not run again, because neither GDS changed:
runs 026 and 030 passed them on ``31cbe920`` and ``048fa9bd``. The antenna
probe of run 030 was not repeated. The top's mutant check in the release
runs drew at seed 0 only; the draws at seeds 2 and 3 are those of run 031.
The commits after ``0638b5f`` change only documents and records, and were
not given a ``make signoff`` of their own.
