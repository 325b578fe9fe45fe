=====================================
016 Engine sign-off, open on gatesim
=====================================

The engine's whole sign-off was run again after the ``[[allow]]`` entries
for its six unread inputs and the pending row for gate-level simulation
(run 014), with ``--record`` and without the kit's extra DRC rules. It ended
open, with every check but gate-level simulation passed.

16.1 Result
===========

The two whole runs are compared in the following table.

=============================  ===============  ===============
Item                           Run 014          Run 016
=============================  ===============  ===============
Verdict                        FAIL             OPEN
Checks passed                  26               27
structure                      5 of 6           7 of 7
gatesim                        0 of 10          0 of 10, pending
record                         no row           15 figures written
drc                            3 of 3, extra    3 of 3, main rules
Setup slack (ns)               +0.599           +0.599
Hold slack (ns)                +0.068           +0.068
Power, typical (mW)            41.19            41.19
Time with -j 8                 32.5 min         13.8 min
=============================  ===============  ===============

The verdict line was::

    SIGNOFF OPEN eddy_engine (not signed off): 27 passed; open: gatesim; not applicable: frozen, rebuilt, levels, goals, faults, record

The record row now stands in ``runs/signoff.csv``, so later runs compare
their main figures with it. The extra DRC rules passed in run 014 on the same
layout and were left out here to save 19 minutes; the release run brings
them back.

16.2 What this run covers
=========================

After this run the GDS writer was changed to leave the date out of the GDS
header, so that the same layout gives the same file, and the engine's GDS
was written again. Its layout is unchanged, but the file is no longer the one
that this run judged, so the top's run 017 did not accept the engine as
signed off. The engine's run must be repeated on the present GDS before the
top's levels and lvs checks can pass.
