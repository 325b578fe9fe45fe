=================================
014 Engine GDS and first sign-off
=================================

The routed engine of run 011 was given a final stage, a GDS and an abstract
written from its routed database, and then the whole sign-off run. Every
layout, timing and deck check passed at the first run. The run failed on
gate-level simulation, on six unread inputs and on the missing record row.

14.1 Flow
=========

The rows are filled with plain fill cells before detailed routing, so the
final stage only joins the supplies and writes ``final.odb``, ``final.def``
and ``final.v``. The detailed-route stage now saves its database before
extraction, which drops the router's patches. The GDS is merged in KLayout
from the DEF, the kit's cell GDS and the two SRAMs' GDS (``flow/def2gds.py``),
and the merge fails on any instance whose master has no layout.

The abstract is now written from ``final.odb`` with the tree marked as built,
clocks propagated and the extracted SPEF read, one corner a session from the
SDC without port drivers. The Liberty views therefore carry the engine's
clock insertion delay, which the top's tree balances against. At the slow
corner the clock pin's ``min_clock_tree_path`` runs from 1.36 to 1.84 ns and
``max_clock_tree_path`` from 1.60 to 2.08 ns over the input slew. The LEF
keeps its blanket obstructions on Metal1 to Metal5, and the one on TopMetal1
is dropped, because that layer holds only the supply straps, which are pins
of their own (run 015).

14.2 Result
===========

The final figures, which are those of the routed engine in run 011, are
listed in the following table with sign-off's own figures.

=============================  ===============  ===============
Figure                         Final stage      Sign-off
=============================  ===============  ===============
WNS, slow (ns)                 +0.595           +0.599
TNS (ns)                       0.00
Worst hold, slow (ns)          +0.241
Worst hold, fast (ns)          +0.058           +0.068
Insertion delay, slow (ns)     1.46-1.87
Register clock spread (ns)     0.410
Router violations              0                0
Antenna violations             0                PASS
Utilization                    48.4%
Cells, fill aside              55,655
Fill cells                     136,423
Power, typical (mW)                             41.19
Wire length (um)                                3,117,800
=============================  ===============  ===============

The sign-off run took 32.5 minutes with ``-j 8``, 24 of them in the extra DRC
rules. Its verdict and the failed items were::

    FAIL  structure    5 of 6 items passed, 25 s
            fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[26], reg_wdata[27], reg_wdata[28], reg_wdata[29], reg_wdata[30] and 1 more
    FAIL  gatesim      0 of 10 items passed, 630 s
            fail synth/test=workload: fails from seed3: %Error: top_xbar.sv:159: Assertion failed in eddy_pic_tb.dut.u_xbar.a_top_parity: 'assert' failed.
    PASS  drc          3 of 3 items passed, 1946 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for eddy_engine: run once with --record, and commit it
    SIGNOFF FAIL eddy_engine (not signed off): 26 passed; failed: gatesim, structure, record; not applicable: frozen, rebuilt, levels, goals, faults

Every one of the ten gate-level items, five tests on the synthesized and on
the final netlist, fails with the same assertion from the seed-3 start
state. The top's RTL bench, built by sign-off with the engine as RTL, fails
in the same way at 4,000 ns from random start states (``a_top_parity`` with
seed 3, ``a_engine_slot`` with seed 2) and passes with seeds 1, 4 and 5. The
fault therefore lies in the top's start-up from an undefined state and not in
the engine's netlist, which the rtl check proves equal to its RTL. It stands
in ``signoff/pending``.

The six unread inputs are bits 30 to 26 of ``reg_wdata``, which no engine
register holds, and ``test_mode``, which the engine keeps only on its port
list. Both are now listed under ``[[allow]]``. The extra DRC rules found no
marker in any of their six tiles, so the second run leaves them to the
release run (``[decks] extra_rules = false``) and records its figures
(run 016).

The scan flush of ``scripts/scan_flush.sh`` on the final netlist passed all
twelve chains (969 flops each, 959 on the last) in 4,967 shift cycles.
