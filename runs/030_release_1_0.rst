=================
030 Release 1.0
=================

Release 1.0 is commit ``fd2c2d0``. Its RTL is that of ``cd2ffe2``, at which
RTL freeze was declared again, its layouts are those of runs 024 and 025
(GDS sha256 prefixes ``31cbe920`` for the engine and ``048fa9bd`` for the
top), and its bench holds the ``PERIOD_MAX`` checks of run 029. Every run
below was made in a fresh clone of the repository with an empty home folder,
except the top's extra-rules run, which read the same GDS files in the
working tree. All runs used 8 threads.

30.1 Clean build and sign-off
=============================

The clone was made at ``2a4de0e``, where ``make layouts`` rebuilt both
levels from the committed files in 3.1 minutes. Both GDS files were byte for
byte equal to those of runs 024 and 025. The clone was then moved to
``fd2c2d0``, which changes only the bench and documents, so no layout stage
ran again. ``make signoff`` ran both whole sign-off runs and the own scripts
in 50.4 minutes and ended with exit 0::

    SIGNOFF PASS eddy_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS eddy_pic: 31 passed; not applicable: frozen, rebuilt, faults
    scan flush summary: engine PASS, top PASS
    FLAT TIMING PASS: eddy_pic
    TARGETS PASS

The four-state reset check passed as well. The figures are listed in the
following table.

=========================================  ===============  ===============
Figure                                     ``eddy_engine``  ``eddy_pic``
=========================================  ===============  ===============
Setup slack, slow (ns)                     +0.419           +0.232
Hold slack, fast (ns)                      +0.090           +0.087
Router violations, DRC markers             0, 0             0, 0
IR drop                                    0.035%           0.063%
Power, typical (mW)                        33.5             189.1
Utilization (sign-off's, cells and SRAMs)  52.2%            83.6%
Placed cells                               46,931           51,636
Coverage, lines and branches               99.0%, 96.6%     99.3%, 97.9%
Mutants, all and control                   93.3%, 95%       86.7%, 70%
``FIGURE`` block, latency, spread          5324, 5, 0       5324, 5, 0
=========================================  ===============  ===============

The own scripts gave the figures of run 028. Flat timing of both levels
passed in func, capture and shift at both corners, with func setup +0.117 ns
and hold +0.071 ns. The insertion delay from the top's ``clk`` pin was 2.948
to 3.659 ns slow and 1.215 to 1.524 ns fast, against 5.1 ns. All 12 engine
chains and 57 top chains flushed. The engine's utilization was 52.18%, both
channels 37.80 um, and the IR drop of both levels together 0.098%.

The top's power fell from 189.16 to 189.13 mW against run 025, because the
workload now reads the period registers before every period (run 029).

The workload was also run on the routed netlists of both levels
(``scripts/netlist_bench.sh --jobs 4``, 7.1 minutes), with the bench of run
029. It passed and printed the figures of run 027::

    FIGURE block_cycles 5324
    FIGURE bank_latency_cycles 5
    FIGURE bank_latency_spread_cycles 0
    netlist bench: PASS

30.2 Hand-off views
===================

After ``make signoff``, the hand-off folder was removed and ``make handoff``
built every view of both levels again from the final databases in 2.0
minutes: the GDS, LEF, routed netlist, Liberty and SPEF at the slow,
typical and fast corners, and the SDC of each mode. The manifest names 24
files and commit ``fd2c2d05d2c4`` with a clean tree. The GDS files in it
are those of section 30.1::

    eddy_engine/eddy_engine.gds   59577028  31cbe92042a656ef...  flow/def2gds.py
    eddy_pic/eddy_pic.gds        143916568  048fa9bd08ed10d6...  flow/def2gds.py

The read-back script (``scripts/check_handoff.sh``) passed in 48 s. Every
LEF and Liberty loaded, each SDC applied to its netlist with no unmatched
object, and every SPEF annotated every driven net. Each GDS's top cell and
box agreed with its LEF. The top's Liberty model against flat timing at its
ports gave the following worst differences (flat minus model slack), against
a tolerance of 50 ps.

=================  ======================  ======  ===========
Corner             Check                   Ports   Worst (ps)
=================  ======================  ======  ===========
slow_1p08V_125C    setup                   172     -9.2
slow_1p08V_125C    hold                    172     +10.8
slow_1p08V_125C    clock-to-output max     123     +21.0
slow_1p08V_125C    clock-to-output min     123     -9.4
fast_1p32V_m40C    setup                   172     -6.7
fast_1p32V_m40C    hold                    172     +8.0
fast_1p32V_m40C    clock-to-output max     123     +9.9
fast_1p32V_m40C    clock-to-output min     123     -5.9
=================  ======================  ======  ===========

30.3 Release runs
=================

After ``make signoff``, both levels were given the sign-off command's
release run (``--release``, in which nothing may be open), the engine first
and then the top. Both passed::

    SIGNOFF PASS eddy_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS eddy_pic: 31 passed; not applicable: frozen, rebuilt, faults

Each report states ``release: true``. The engine's run took 15.9 minutes
and the top's 26.3. The figures equal those of section 30.1, except the
top's draw of control mutants (section 30.6). Both runs noted that the
kit's extra rules were left out, as in every release of over 10,000 cells.

30.4 Extra rules
================

A release of over 10,000 cells leaves the kit's extra DRC rules out, so each
level had a whole run with them on the released GDS. The engine's is run
026, on ``31cbe920``. The top's was made here on ``048fa9bd``
(``signoff/eddy_pic.extra.toml``, at ``2a4de0e``) and passed in 39.5
minutes, 39.3 of them in DRC::

    SIGNOFF PASS eddy_pic: 31 passed; not applicable: frozen, rebuilt, faults

The deck ran 862 rules and found no marker. It took the engines as black
boxes, on the strength of the engine's passing run 026 on the same file,
and the kit's SRAMs as black boxes. Its figures equal those of the
release's run, with power at 189.16 mW on the older bench, and its draw of
control mutants gave 15 of 20.

30.5 Antenna probe
==================

The kit's antenna deck counts a gate as protected when any diode lies on
its net, even one that only a higher metal joins. A copy of the deck with
that credit removed was run on the top's GDS, engines included, in
KLayout with 6 threads. It ran its 31 rules in 46 minutes and found no
marker. The copy is not part of the project, since it is a modified kit
file, and it was not shown to fail on a bad input, so this result is a
probe and no check.

30.6 Mutant draw
================

The top's draw of control mutants varies between runs on the same RTL and
bench. The plain run of ``make signoff`` on the release commit drew the
``seg_s`` mutant again, which survives as number 100, and so caught 14 of
20, exactly on the bar. The release run, the extra-rules run and both runs
of 029 with the new checks drew another mutant in its place and caught 15
of 20. Over all mutants the figure was 26 of 30 in every run.

30.7 Not run
============

Density was not checked at either level, since neither has metal fill. The
top's DRC and LVS take the engines as black boxes, so the merged GDS was
never checked flat.

30.8 CI
=======

The CI entry, ``.ci/run``, was run on a fresh clone of ``bca94ae``, the
commit that adds this record, with an empty home folder. All ten steps
passed in 956 s::

    ci: 10 passed, 0 failed
