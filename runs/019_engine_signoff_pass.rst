================================
019 Engine sign-off, passed
================================

The engine's flow was run again from its floorplan, since the shared flow
script had changed since run 014. The layout came out the same, with the
same figures at every stage and the same abstract. The whole sign-off run
was then made on that GDS with ``-j 6`` and passed.

19.1 Result
===========

The verdict line was::

    SIGNOFF PASS eddy_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Every check that applies passed, with the figures of the following table.

=============================  =================
Figure                         Run 019
=============================  =================
Setup slack, slow (ns)         +0.599
Hold slack (ns)                +0.068
Router violations, DRC, LVS    0, passed, passed
Antenna                        passed
Power, typical (mW)            41.19
Record                         17 of 17 within 2%
Time with -j 6                 18.2 min
=============================  =================

The DRC ran the kit's main rules, as in run 016. The extra rules passed in
run 014 on the same layout and are left to the release run. The RTL check
noted that 524 of its 35,969 compare points rest on 20,000 random cycles
rather than a proof, the state SRAM's address and the channel estimate's
write data among them, and that the netlist is compared with ``scan_en`` at
0 and without the scan outputs.
