=================================
026 Sign-off with the extra rules
=================================

A release run of over 10,000 cells leaves the kit's extra DRC rules out, so
each level has a second configuration, ``signoff/NAME.extra.toml``, that
runs them. The engine's whole run with it was made on its present GDS
(``fafafc6`` layout, GDS sha256 prefix ``31cbe920``), with ``-j 8``.

26.1 Engine
===========

The run took 30.7 minutes, of which the DRC took 30.6, and ended::

    SIGNOFF PASS eddy_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The deck ran 862 KLayout rules, against 590 without the extra ones, and
found no marker. The record held all 17 figures of run 024. The figures are
listed in the following table.

=============================  =================
Figure                         Run 026
=============================  =================
Setup slack, slow (ns)         +0.419
Hold slack, fast (ns)          +0.090
IR drop                        0.035% (0.42 mV)
Power, typical (mW)            33.5
Mutants, all and control       93.3%, 95%
=============================  =================

26.2 Not run
============

The top's run with the extra rules was not made, nor its whole run on the
layout of run 025's new repair margin. Density was not checked at either
level, since neither has metal fill.
