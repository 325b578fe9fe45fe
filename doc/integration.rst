=============================
Eddy-PIC integration notes
=============================

Eddy-PIC is delivered to chip integration as the top's GDS, ``eddy_pic``,
which holds the four engines and the eight banks, with the top's abstract
and timing views and the engine's abstract. In release 1.1 the block is
4,056.96 x 3,522.96 um (14.29 mm2). It takes its signals on the south, west
and east edges and its supply on TopMetal2 straps, and it shares the core
clock with the front end and the decoder. The floorplan, the grid and the
routing layers of both levels are given in the Eddy-PIC floorplan note, and
the engine's port budgets and the split of the insertion delay in the
Eddy-PIC budgets.

1 Ports and budgets
===================

The top's ports, their edges and layers and their budgets in the functional
mode are listed in the following table (Eddy-PIC interface, section 1, for
their function). An input budget is the share of the period that the
outside may take before the input arrives, and an output budget the share
that the outside needs after the output leaves. Both count from the mean
clock arrival at the block's registers (section 2).

====================================================  =====  ==============  ===========  ============  =======
Ports                                                 Edge   Layer           Clock        Input         Output
====================================================  =====  ==============  ===========  ============  =======
``clk``                                               south  Metal2          clock
``cfg_clk``                                           south  Metal2          clock
``rst_n``                                             south  Metal2          ``clk``      asynchronous
``cfg_rst_n``                                         south  Metal2          ``cfg_clk``  asynchronous
``smp_data``, ``smp_valid``, ``smp_block``            west   Metal3, Metal5  ``clk``      3.3 ns
``sym_ready``                                         east   Metal3          ``clk``      3.7 ns
``sym_data``, ``sym_valid``                           east   Metal3, Metal5  ``clk``                    3.7 ns
``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``  south  Metal2          ``cfg_clk``  10.0 ns
``cfg_ack``, ``cfg_rdata``                            south  Metal2          ``cfg_clk``                10.0 ns
``test_mode``, ``scan_en``, ``scan_in[55:0]``         south  Metal2          ``clk``      25%
``scan_out[55:0]``                                    south  Metal2          ``clk``                    25%
``scan_in[56]``                                       south  Metal2          ``cfg_clk``  25%
``scan_out[56]``                                      south  Metal2          ``cfg_clk``                25%
``VDD``, ``VSS``                                      all    TopMetal2       supply
====================================================  =====  ==============  ===========  ============  =======

Minimum delays are 0 on every port, so the outside must not change an input
before the block's mean clock arrival, and may not require an output to be
held beyond it. The budgets assume an ``sg13g2_buf_4`` driving each input
and a load of 20 fF on each output. In the capture and shift modes both
clocks run at 40 ns, and every port, both resets included, has 25% of the
period (10 ns) on its clock. In the functional mode ``test_mode`` and
``scan_en`` are held at 0. The budgets of the sample, symbol and register
ports and of the test modes are fixed by the specification's limits.

The south ports lie within the centre column's width (x = 1,428.48 to
2,628.48 um), the sample ports in the 37.8 um channel between the two west
engines (y = 1,742.58 to 1,780.38 um) and the symbol ports in the channel
between the two east engines, at the same height (Eddy-PIC floorplan note,
section 1.4).

2 Clock entry
=============

``clk`` enters on the south edge at x = 1,968.00 um and ``rst_n`` at
x = 1,997.28 um (run 039). The top's trunk runs
from there to the four engines' ``clk`` pins, which lie beside the crossbar
channel, and the top's own tree balances its registers and the banks
against the engines' registers. The sample and symbol ports are served by
``top_smp`` and ``top_sym``.

The front end and the decoder share ``clk`` with the block and have no
synchronizer at the sample or symbol port. Their registers must therefore be
clocked together with the block's registers, that is later than the block's
``clk`` pin by the block's insertion delay. A front end clocked earlier
than that can change its outputs before the block's registers have taken
them, because the sample port's minimum input delay is 0. One clocked later
eats into the port's 3.3 ns. The same holds for the decoder at the symbol
port. The insertion delays from the block's ``clk`` pin are
listed in the following table. The mean arrival is the one that the port
budgets count from.

====================================================  ==========  ==========  ==========
Figure, from the block's ``clk`` pin                  Slow, ns    Typ, ns     Fast, ns
====================================================  ==========  ==========  ==========
Mean arrival at the top's registers                   3.68        2.27        1.47
====================================================  ==========  ==========  ==========

The mean arrivals come from the top's sign-off run on the release 1.1
layouts (run 039). The least and most arrivals over every flop and SRAM
come from the flat timing of both levels, which has not been run on these
layouts, so they are not given here.

``cfg_clk`` also enters on the south edge. Its tree has four delay cells at
its root, about 0.6 ns each at the slow corner, which bring it close to
``clk``'s arrival at the register port's core-side registers. That serves
the test modes, in which the tester runs both clocks at 40 ns and they are
timed as one. The controller's registers must be clocked together with the
register port's registers in the same way as the front end's. The mean
arrival of ``cfg_clk`` at the top's registers is listed in the following
table.

====================================================  ==========  ==========  ==========
Figure, from the block's ``cfg_clk`` pin              Slow, ns    Typ, ns     Fast, ns
====================================================  ==========  ==========  ==========
Mean arrival at the register port's registers         2.83        1.79        1.22
====================================================  ==========  ==========  ==========

These are the top's sign-off run's figures (run 039).

In the functional mode ``clk`` and ``cfg_clk`` are asynchronous. Only the
register request and acknowledge cross between them, each through a
two-stage synchronizer (Eddy-PIC specification, section 6.1).

3 Resets
========

``rst_n`` resets the core and ``cfg_rst_n`` the register port's ``cfg_clk``
side. Both are active low and are taken, at the assertion as well as at the
release, by a two-stage synchronizer on their own clock, so the chip may
drive them from any source in the functional mode, and the block's outputs
change only at clock edges. Each clock must run while its reset is low. The minimum lengths are listed in
the following table (Eddy-PIC specification, section 6.2).

================================  ==============================  =========  ============
Reset                             Minimum low time                func       test modes
================================  ==============================  =========  ============
``rst_n`` alone                   4 cycles of ``clk``             32.6 ns    160 ns
``cfg_rst_n`` alone               4 cycles of ``cfg_clk``         80 ns      160 ns
Both together                     4 cycles of the slower clock    80 ns      160 ns
================================  ==============================  =========  ============

After a core reset, the first access may come in the next cycle. After
``cfg_rst_n`` the register port takes no request before ``cfg_clk`` edge 6
after ``cfg_rst_n`` rises (Eddy-PIC interface, section 1.4). The controller
must program the users again after a core reset. In the capture and shift
modes ``rst_n`` is timed as an input on ``clk``, so the tester must drive
it in step with that clock.

Inside the block, the top synchronizes the core reset once more for each
engine, so that the long wire from the core reset ends at two flops and
each engine's reset tree starts at its corner. The engine takes that reset
as a plain timed input, holds no synchronizer of its own, and has ``clk``
as its only clock.

4 Supply
========

4.1 Supply pins
---------------

``VDD`` and ``VSS`` are the top's TopMetal2 straps, which run horizontally
across the whole die width. There are 58 straps of ``VDD`` and 59 of
``VSS``, 5 um wide at a pitch of 60 um (run 039), and the straps of the two
nets alternate 30 um apart. The chip's grid can join them at their ends on
the west and east edges. Below them the top's TopMetal1 straps, Metal5
straps over the banks and Metal1 rails complete the grid, and the engines'
own TopMetal1 straps are joined from TopMetal2 (Eddy-PIC floorplan note,
section 3). Neither level holds decoupling cells, because the kit's
decoupling cells break its Metal1 rules.

4.2 IR drop
-----------

Static IR drop is limited to 3% of the supply per rail (36 mV at 1.2 V),
of which the engine has 1.5% and the top 1.2% (Eddy-PIC specification,
section 7.1). The budgets, the measured drops and the share left to the chip
are listed in the following table. The drops were measured on the layouts
of release 1.0.1, and the IR check has not been run on those of release
1.1.

===============================  ===============  ==========================
Part                             Budget           Measured
===============================  ===============  ==========================
Engine                           1.5%             0.035% (0.42 mV), run 026
Top, its own grid                1.2%             0.063% (0.76 mV), run 025
Both levels                      2.7%             0.098%
Left to the chip                 0.3% (3.6 mV)    3% less both levels
===============================  ===============  ==========================


The drops are measured at the typical corner with the power of the
workload run of the testbench. Each level's run holds its supply pins at the supply along their
whole length, which at the top are the TopMetal2 straps. The drop along
those straps from the points where the chip feeds them therefore falls in
the chip's share.

5 What chip integration must still do
=====================================

Sign-off judges the block alone. The following remains for the chip, with
the reason for each.

* Metal fill and density. Neither level has metal fill, so their density
  rules were not run (run 022). Fill must be added over the whole block and
  the density rules run over the chip. The slacks of both levels were
  measured without fill, so the chip must be timed again with the fill's
  capacitance.
* The seal ring. The block has none, and the chip's seal ring and its rules
  belong to the chip.
* The kit's checks over the whole chip. A release run of over 10,000 cells
  leaves the kit's extra DRC rules out, so each level was given a whole run
  with them on the released GDS of release 1.0.1 (runs 026 and 030) and of
  release 1.1 (run 039, section 39.11), which release 1.1.1 keeps byte for
  byte. The top's DRC and LVS
  take the engine as a black box, on the strength of the engine's own
  passing run on the same GDS. The top's DRC sees each engine only as its
  47 TopMetal1 straps and the pins and adjoining metal of its east edge,
  and its LVS only as its 401 signal pins and 47 straps (run 032). The
  engines' inner shapes, their vias and the metal along their other three
  edges are checked together with the top's shapes only by
  ``make check-merged-drc``, which runs the kit's main DRC rules over the
  merged GDS. It finds no marker in the top's, the engines' or the
  standard cells' shapes (run 043). The extra rules and LVS have not been
  run on the merged GDS, and the chip's LVS is the first to compare it
  whole.
* The kit's SRAMs, which sign-off checks as black boxes. Their bit-line
  driver cell ``RM_IHPSG13_1P_BLDRV``, in both 1P SRAMs of the block, holds
  a Metal1 pin box that starts at x = 0.001 um, 1 nm off the 5 nm grid, as
  the kit delivers it. A flat DRC reports it as ``metal1_pin_Offgrid`` in
  every such driver of the twelve 1P SRAMs. The project's merged DRC sets
  exactly this rule in this cell apart (run 043, section 43.2), and the
  chip team must waive it or take a corrected SRAM layout from the kit.
* Antenna checks across the block's edge. Each top input drives a port
  buffer, and each top output is driven by one. The block's antenna check
  saw only the block's own wires, so a chip wire into a block input adds
  charge to a gate that no check has seen, and a chip gate driven by the
  block sees the block's wire as well. The chip's antenna check must run
  across the edge on the merged layout, or the chip must put a diode at
  each input of the block, as the top does at the inputs of its engines.

* The controller and the decoder. Samples may come every 8 cycles, but
  below about 11 cycles whole blocks are dropped (Eddy-PIC specification,
  section 2.4). ``PERIOD_DROPS`` counts the dropped periods, and the block
  count in the symbol words shows the gap, so the decoder must take its
  block numbers from the words and not count them.

6 What the top expects of the engine abstract
=============================================

The abstract lies in ``build/eddy_engine/abstract`` and is written from the
routed engine with its extracted wires and propagated clock. The top
expects the following of it.

* ``eddy_engine.lef`` has the engine's outline (1,420.80 x 1,735.02 um),
  its 401 signal pins on Metal3 within the north 620 um of the crossbar
  edge, its supply pins ``VDD`` and ``VSS`` as the TopMetal1 straps, and
  obstructions over the whole outline on Metal1 to Metal5. TopMetal1 has no
  obstruction beyond the straps, so the top can route between them across
  the engine. The top joins the supply pins from the TopMetal2 straps that
  cross the engine. The pins carry their antenna areas. The top still puts
  a diode outside every engine input and beside every gate that an engine
  output drives.
* ``eddy_engine_<corner>.lib`` exists for slow_1p08V_125C, typ_1p20V_25C and
  fast_1p32V_m40C in two sets, sign-off's in ``build/eddy_engine/abstract``
  and the layout's in ``build/eddy_engine/abstract/layout``. Each view is
  written in a run of its own from the engine's SDC without port drivers,
  so that each corner has its own clock-to-output and the top's drivers are
  not counted twice.
* The views carry the engine's clock insertion delay as the clock pin's
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (1.75 to 2.17 ns
  at the slow corner over the input slew, run 039), which the top's tree
  balances against.
* ``final.gds`` holds the routed engine under the cell name ``eddy_engine``.
  The top's GDS takes it in whole, and sign-off accepts it only after the
  engine's own run on that same file.

Each timing view is timed on the routed engine's extraction with a
capacitance scale for its corner, and its Liberty ``comment`` names the
corner, the scale, the RC and the reader. Sign-off's set takes the scales
that sign-off gives its corners. The layout set keeps the scales that the
release 1.1 top was closed against, which differ only at the fast corner,
so that the top is laid out again exactly as in that release. The scales
of both sets are listed in the following table.

===============  ===========  ==========  ==========
Corner           Sign-off     Layout      RC
===============  ===========  ==========  ==========
slow_1p08V_125C  1.12         1.12        max RC
typ_1p20V_25C    1.00         1.00        nominal RC
fast_1p32V_m40C  0.88         1.00        min RC
===============  ===========  ==========  ==========

The set that each reader takes is listed in the following table. The
hand-off views of both levels are timed on their own extraction with
sign-off's scales, and each model's header and SPEF name them.

================================  ======================================
Reader                            Engine views
================================  ======================================
Top synthesis                     layout set, slow corner
Top layout, floorplan to final    layout set, slow and fast corners
Top sign-off, ``[macro.lib]``     sign-off set, all three corners
``scripts/slew_report.tcl``       sign-off set, all three corners
Hand-off models of the top        the engine's hand-off models
================================  ======================================

Every top stage hashes the engine views that it reads, so a change of a
layout view redoes the stages that read it, and a change of sign-off's set
reaches no layout. Synthesis and the floorplan hash the LEF and the three
layout views, the stages from the scan swap to detailed placement the LEF
and the slow view,
and the stages from the clock tree on the LEF and the slow and fast views.

In release 1.1 both sets were one, with the fast view on the unscaled
extraction. Sign-off's fast view now has clock-to-output arcs 33 to 80 ps
shorter and clock-tree arcs 27 to 36 ps shorter, at a slew of 0.1 ns and a
load of 10 fF. Sign-off times the release 1.1 top against it and passes
(run 040).

The hand-off read-back (``scripts/check_handoff.sh``) holds each level's LEF
to its GDS. Every pin rectangle, the TopMetal1 straps included, must be
covered by metal of its layer, every pin must carry a label of its name on
one of its rectangles, and on every
layer that the LEF leaves without a blanket obstruction (TopMetal1 of the
engine, TopMetal2 of the top) no metal may lie outside the LEF's pins and
obstructions (run 032).

