==========================
020 Top sign-off, passed
==========================

The top of run 018 was given the whole sign-off run with ``--record`` and
``-j 10``, after the engine's run 019 had passed on the same engine GDS.
The pending list was empty. The run passed.

20.1 Result
===========

The verdict line was::

    SIGNOFF PASS eddy_pic: 30 passed; not applicable: frozen, rebuilt, faults, record

The main figures are compared with the first run on the old floorplan in
the following table.

=============================  ==================  ====================
Figure                         Run 017             Run 020
=============================  ==================  ====================
Die (um)                       3,987.84 x 4,347    4,227.84 x 4,347
Router violations              29,485              0
Antenna, DRC, LVS              failed              passed
Setup slack, slow (ns)         -1.478              +0.428
Hold slack (ns)                -1.970 (capture)    +0.094
Slew and load misses           188 pins            0
Placed cells                   49,578              51,493
Cell area (um2)                885,868             893,891
Utilization, macros counted    87.3%               82.4%
Static IR drop                 0.11%               0.049%
Power (mW)                     60.6, top alone     224.05, engines in
Checks passed                  22                  30
Time                           50.5 min, -j 8      about 25 min, -j 10
=============================  ==================  ====================

The power of run 020 counts each engine with the 41.19 mW of its own run.
The DRC is black-box at the engines and the kit's banks, as sign-off takes
the engine's own run 019 and the kit's SRAM as clean. It ran the main
rules only: the kit's extra rules and the density check are left to the
release run. The RTL check compares the netlist with ``scan_en`` at 0 and
without the scan outputs.

20.2 Mutants
============

The mutant check passed at the bars, 26 of 30 (86.7%) of all mutants and
14 of 20 (70%) of the control set, the control figure again exactly on its
bar. Its ten survivors are listed in the following table. Eight have the
reasons given in run 008. The other two are not in that run's table, and
were analysed after this run. Neither changes what a port can show, so no
test can catch them. Each was simulated in a scratch copy of the RTL with
the mutant switched on for engine 1 alone, and the port traces of the runs
named in the table came out byte for byte the same.

==========================================  ==============================================
Survivor                                    Reason
==========================================  ==============================================
7: bit 64 of ``tail_c`` stuck at 0 in       run 008 (bit 4 of one DPCCH sum)
engine 0's DPCCH decision sums
17: stage 2 of engine 1's reset             engine 1 enters reset up to one clock late and
resynchronizer never reset                  leaves it on the same edge as the others; every
                                            output comes from a top register that the core
                                            reset clears, and the extra edge can only write
                                            engine 1's SRAMs, which are not read before
                                            they are written again (``reset_core``, with
                                            and without ``+pending_access``,
                                            ``reset_min``, ``config``)
18: clock inverted at one clock gate        run 008
27: ``start_state`` never reset             run 008
92: ``pass_b`` stuck at 1 for ``c2_neg``    run 008 (``c2_neg`` loaded at the end of pass A)
95: request synchronizer stage 1 never      run 008
reset
97: ``pass_a_start`` inverted for           run 008 (``cleared`` updated outside pass A)
``cleared``
100: ``seg_s == 32`` stuck at 0 in engine   the segment and finger counts differ only
1's sequencer                               outside the despread phase, where every reader
                                            is gated off by ``issue`` or a valid, and the
                                            load phase clears both before the next
                                            despread (``config``, ``r3_single``,
                                            ``workload``, ``reset_core``)
105: ``last_issue`` stuck at 0 in the       run 008 (solver held in its broadcast state)
solver
107: ``hold_wdata`` load condition stuck    run 008 (``hold_wdata`` follows ``cfg_wdata``)
at 1
==========================================  ==============================================

Not run: the release run with the extra rules and density, and the flat
timing of both levels, which follows in run 021.
