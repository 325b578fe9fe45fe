====================================================
018 Top floorplan for routing, test-mode hold and ECO
====================================================

Run 015 showed that the top does not route on a 960 um centre column with
the banks stacked around a 150 um crossbar channel. The floorplan was
reworked at global route in a scratch folder, and the flow gained a
capture-mode hold stage and a routed ECO stage. The top now routes with no
violation, and a sign-off run of slack and electrical rules alone passes.

18.1 Floorplan
==============

Each engine brings its ports to 600 um of its crossbar edge next to the
die's horizontal centre line, so the four port edges span 1,232 um of
height. With the crossbar channel at 150 um, most of those nets met the
sides of the banks and ran along the strips beside them. The crossbar
channel was made 1,300 um, and the banks were split into two stacks of four
below and above it. The overflow then moved to the strips beside the stacks,
which carry the banks' buses and the configuration and scan nets, and to the
60 um channels between the bank pairs. The trials are compared in the
following table, all at global route with the same netlist.

=============================  ========  ========  ========  ========  ==========
Figure                         Run 015   Trial A   Trial B   Trial C   Committed
=============================  ========  ========  ========  ========  ==========
Centre column (um)             960       960       1,200     1,200     1,200
Crossbar channel (um)          150       1,300     1,300     1,300     1,300
Channel between pairs (um)     60        60        60        100       100
Gap within a pair (um)         1.44      1.44      1.44      1.44      5.22
Overflow (tracks)              49,260    11,501    404       97        119
WNS at global route (ns)       +0.085    -0.355    +0.108    -0.047    +0.423
=============================  ========  ========  ========  ========  ==========

Trial C was routed in detail in 27 s with no violation and no antenna fault,
at +0.194 ns setup and +0.046 ns hold on extracted wires. The die is now
4,227.84 x 4,347 um, 240 um wider than before. The south and north ends of
the column hold only the port wiring, since the placer draws the top's
cells to the crossbar channel.

The gap within a pair comes from the sign-off's DRC run of run 017, whose
1,040 NW.b1 markers outside the banks lay in the 1.44 um strip between the
two banks of each pair. Each bank starts on a row, so a pair meant to abut
stood 1.44 um apart. Sign-off reads the kit's SRAM as a black box with its
NWell but without its well taps, so the array wells of the two banks count
as separate nets, and NW.b1 asks 1.8 um between them. The second bank of a
pair now starts 1.8 um further on and snaps to the next row (5.22 um).

The 4,096 ``metal1_pin_Offgrid`` markers of run 017 lay in all four engine
copies, not only ``u_engine3``. They are the Metal1 pin boxes of the kit's
leaf cell ``RM_IHPSG13_1P_BLDRV``, which start 1 nm off the 5 nm grid, 1,024
vertices in each 1P SRAM. The top's run looked into the engines only
because no passing engine run had judged that GDS. The engine's run 019
passed on the exact file, so the top now takes the engine as signed off.

18.2 Test-mode hold
===================

In the test modes the tester runs ``clk`` and ``cfg_clk`` at 40 ns, timed
as one clock, while ``cfg_clk``'s small tree reaches its registers about
2.8 ns before ``clk``'s. Three attempts were compared with a sign-off run of
``slack`` and ``electrical`` alone.

=========================================  ============  ============  ==============
Figure                                     Hold repair   Routed        Root delay and
                                           at the tree   capture ECO   kept hold cells
=========================================  ============  ============  ==============
Setup, func, slow (ns)                     +0.169        -3.849        +0.169
Hold, capture and shift, slow (ns)         -1.204        +0.118        +0.094
=========================================  ============  ============  ==============

Hold repair at the tree alone put 327 cells on the crossing paths, but the
functional repairs that followed sized its delay cells back down to buffers,
because in the functional mode the two clocks are asynchronous. A capture-mode
repair on the routed database restored the hold, but put 3.8 ns of delay
cells on the register port's held word, whose functional bound is 8 ns::

    fail setup/func/slow_1p08V_125C: -3.8488 ns (at least 0), u_cfg.hold_addr[9]$_DFFE_PP0P_/Q to u_cfg.solve_load[3]$_DFFE_PP0P_/D

The committed stage delays ``cfg_clk`` at its root with three
``sg13g2_dlygate4sd3_1`` cells, up to 0.41 ns short of ``clk``'s arrival at
the port's core-side registers, repairs the rest in the capture mode (65
cells) and keeps those cells from later repairs. Neither domain's own paths
change, the register port's budgets follow the tree's mean arrival, and the
functional crossings are bounded without clock latency.

18.3 Routed ECO
===============

The ECO stage extracts the routed top, reads the parasitics into each
corner, and repairs setup, hold, slew and load on extracted wires with
margins of 0.10 ns, 0.05 ns and 15%. The 15% answers sign-off's slow
corner, which takes the extraction's capacitance times 1.12. Before it, two
pins missed the slew limit by 37 ps at sign-off while the router's own
reading had 2.27 ns against the limit of 2.507 ns. Timed straight after
extraction in a session with two corners, the router read the slow corner's
hold 1 ns worse than either corner read from the written parasitics, so the
stage always writes and reads them back.

The committed flow's stages are listed in the following table.

=============================  ==========  =========  ==========  ==========  =========
Figure                         Placement   Tree       Global      Detailed    ECO
=============================  ==========  =========  ==========  ==========  =========
WNS, slow (ns)                 +0.760      +0.582     +0.423      +0.393      +0.393
Hold, fast (ns)                -0.070      +0.084     +0.100      +0.053      +0.091
Overflow (tracks)                                     119
Router violations, antennas                                       0, 0        0, 0
Cells, fill aside              46,290      47,627     50,806      50,813      51,493
=============================  ==========  =========  ==========  ==========  =========

The whole top flow from the floorplan to the GDS takes about four minutes
with eight threads.
