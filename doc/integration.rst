=============================
Eddy-PIC integration notes
=============================

The engine, ``eddy_engine``, is laid out once and placed four times at the
top, ``eddy_pic``, in the orientations R0, MX, MY and R180. The top sees it as
a block with one LEF abstract and one Liberty view per corner, written from
the routed engine. This note gives the engine's port budgets, the floorplan
that both levels share, the clock and reset entry, and what the top expects
of the abstract.

1 Engine port budgets
=====================

1.1 Derivation
--------------

Every engine port is timed on ``clk`` against the mean clock arrival at the
engine's registers. On the other side of each port stands one of the top's
ingress or return registers (specification, section 5.1), placed in the
crossbar channel at the end of the engine's crossbar edge. A top-to-engine
path therefore spends the following at the slow corner, with 5% derates.

==============================================  ========
Item                                            ns
==============================================  ========
Clock to output of the top's register           0.45
Wire from the channel to the engine pin         0.60
Skew between the top's and the engine's trees   0.50
Sum                                             1.55
Budget                                          2.00
==============================================  ========

The clock-to-output figure is that of ``sg13g2_dfrbpq_1`` at 40 fF and a 0.1
ns clock slew (0.41 ns) with the late derate. The wire allows up to 600 um on
Metal3 and Metal4 with one repeater, which covers the port span of 597 um at
the end of the crossbar edge. The skew share is the 0.5 ns reserve of the
insertion budget (specification, section 7.1). An engine-to-top path spends
the same wire and skew and the top register's setup time (about 0.2 ns), so
the output budget is also 2.0 ns. The engine then has 5.89 ns for the logic
behind each input (8.138 ns less the budget and 0.25 ns of uncertainty).

``regen_ready`` and ``sym_ready`` are not registered in the top. They are
formed in ``top_resid`` and ``top_sym`` from the valid outputs of all four
engines, so the path runs from one engine's register across the centre column
and back into every engine. Those two inputs get 4.0 ns, which leaves the top
2.0 ns beyond a registered port for the round trip and the join.

1.2 Budgets
-----------

The engine's budgets in ``constraints/eddy_engine.sdc`` are listed in the
following table, by group of ports. The registered inputs are ``rst_n``,
``eng_id``, ``ctl_*`` (but ``ctl_done``), ``rinv_*``, ``bank_rsp_*``,
``reg_valid``, ``reg_write``, ``reg_addr`` and ``reg_wdata``. The joined
inputs are ``regen_ready`` and ``sym_ready``. The outputs are all other
ports but the test ports (``test_mode``, ``scan_en``, ``scan_in`` and
``scan_out``). Minimum delays are 0 on every port.

===================  =========  ==========  ===========
Group                Direction  func        test modes
===================  =========  ==========  ===========
Registered inputs    in         2.0 ns      25%
Joined inputs        in         4.0 ns      25%
Outputs              out        2.0 ns      25%
Test inputs          in         25%         25%
Test outputs         out        25%         25%
===================  =========  ==========  ===========

In the test modes the period is 40 ns, so 25% is 10 ns.

Every engine output is driven by an ``sg13g2_buf_4`` at its pin. The top's
wire from an engine pin into the centre column reaches 0.2 pF, ten times the
20 fF of the budget, and the smallest buffer gave a 1.3 ns slew on it.

2 Floorplan
===========

2.1 Engine outline
------------------

The engine's core is sized for 52% utilization (cells and SRAMs over the
core) once the clock tree and its repair are in. The cell area is that of
the engine placed on the planned outline (run 004), after the scan swap and
the design repair; synthesis of the RTL with twelve chains gives the same
area within 0.1%. The tree and the repair after it are allowed 15% of that
area, the low end of what they add on this kit, since the placed area
already holds the scan flops and the repair buffers. The derivation is
given in the following table.

==============================================  ===========================
Item                                            Value
==============================================  ===========================
Standard cells, placed                          1,092,245 um2
Clock tree and repair, 15%                      163,837 um2
Two ring SRAMs and the state SRAM                394,481 um2
Target utilization                              52%
Core area needed                                3,174,160 um2
Core, 3,106 sites by 564 rows                   1,490.88 x 2,131.92 um
Outline, 16 sites and 2 rows more on each side  1,506.24 x 2,147.04 um
Aspect ratio, width over height                 0.70
==============================================  ===========================

The engine placed at 46.9% and routed at 48.4% (runs 012 and 011). Its
sides are whole sites and rows, so that the mirrored copies stay on the
cells' grid and on the tracks of the top.

In its own frame the crossbar edge is east, and every port sits on it above
y = 1,550 um, the end nearest the die's horizontal centre line in the R0
copy. The three SRAMs stand at the south-west corner. The two ring SRAMs are
turned so that their pin edges face one 120 um channel, and the state SRAM
lies on top of them with its pins facing north into the logic. Every register
that an SRAM output drives is placed under its pin, just outside the
keep-out, before the design is repaired. The SRAMs keep R0 or MX, so that
their Metal4 supply pins stay upright under the Metal5 straps.

2.2 Top die
-----------

The engines fill the corners, with a channel of 37.8 um (10 rows) between
the two west engines and between the two east engines. The centre column
between them holds the eight banks and the top's own cells. Its height is
that of the two engines, and its width is set by routing, not by
utilization: at the engine's density the top's cells and banks would need
only 960 um, but on that width the route failed (run 015). The column is
derived in the following table.

==============================================  ===========================
Item                                            Value
==============================================  ===========================
Top standard cells, routed                      about 0.89 mm2
Eight banks of 784.48 x 191.34 um               1,200,819 um2
Column height, 1,146 rows                       4,331.88 um
Strips beside the banks, each                   about 200 um
Column width, 2,500 sites                       1,200.00 um
Die, 8,808 sites by 1,150 rows                  4,227.84 x 4,347.00 um
==============================================  ===========================

Each engine brings about 400 ports to its crossbar edge, over 600 um next
to the die's horizontal centre line. With the banks stacked tight around a
150 um crossbar channel, those ports faced the banks' sides, and about 800
nets a side ran along 80 um strips to the channel. The crossbar channel is
therefore 1,300 um, a little more than the 1,232 um that the four port
edges span, and the banks stand in two stacks of four below and above it.
The strips beside the stacks then carry the banks' own buses and the
configuration and scan nets, an estimated 360 nets a side where they are
most crowded, on Metal2, Metal4 and TopMetal1. At 80 um they overflowed by
11,501 tracks and at 200 um by 404. With 100 um channels between the bank
pairs the overflow was 97 tracks, and 119 once the banks of a pair stood
5.22 um apart, which the detailed route cleared (run 018).

The samples enter and the symbols leave through the two channels between
the engines, and every other port is on the south edge within the centre
column. The banks are R0 and MX in turn from the south. The two banks of a
pair stand 5.22 um apart, and the pairs' pin edges face 100 um channels.
The bank data registers are placed under the banks' DOUT pins, in those
channels and at the outer ends of the stacks. The top's cells over the
core, with the engines and banks counted as macros, come to 82.4%.

3 Clock and reset entry
=======================

``clk`` enters the top on the south edge and reaches each engine's ``clk``
pin, at the end of its crossbar edge, from the crossbar channel. The
engine's tree has 2.8 ns of the 5.1 ns insertion limit, and the top's trunk
to the engine pins 1.8 ns. The top's tree balances its registers and banks
against the engines' registers, whose insertion delay the engine's views
carry, so those share the 4.6 ns of the two. The insertion delays at the
slow corner, timed flat through both levels of the routed design (run 021),
are listed in the following table.

==============================================  ===========================
Sink                                            Insertion delay, slow
==============================================  ===========================
Engine ``clk`` pins                             1.06 to 1.23 ns
Engine registers and SRAMs, within the engine   1.43 to 1.83 ns
Every flop and SRAM, from the top's ``clk`` pin 2.49 to 3.10 ns
Top registers and banks                         2.55 to 3.10 ns
==============================================  ===========================

A bank clocked within the trunk's 1.8 ns would stand about 1.3 ns ahead of
the registers that drive its inputs, which would cost every write and
address path that much of its setup margin.

``cfg_clk`` reaches its registers through three delay cells at its root,
1.7 ns at the slow corner. In the test modes the tester runs both
clocks at 40 ns and they are timed as one, so the register port's crossings
need the two trees to arrive together. In the functional mode the delay
changes nothing, because the crossings are bounded without clock latency
and the register port's budgets count from the tree's mean arrival.

The top synchronizes the core reset once more for each engine
(``g_engine_reset``), so that the long wire from the core reset ends at two
flops and each engine's own reset tree starts at its corner. The engine takes
that reset as a plain timed input. It holds no synchronizer of its own, and
its only clock is ``clk``.

4 What the top expects of the engine abstract
=============================================

The abstract lies in ``build/eddy_engine/abstract`` and is written from the
routed engine (``final.odb``) with its extracted wires and propagated clock.
The top expects the following of it.

* ``eddy_engine.lef`` has the engine's outline, its signal pins on Metal2 and
  Metal3 at the crossbar edge, its supply pins ``VDD`` and ``VSS`` as the
  TopMetal1 straps, and obstructions over the whole outline on Metal1 to
  Metal5. TopMetal1 has no obstruction beyond the straps, so the top can
  route between them across the engine. The top joins the supply pins from
  TopMetal2 straps that cross the engine.
* ``eddy_engine_<corner>.lib`` exists for slow_1p08V_125C, typ_1p20V_25C and
  fast_1p32V_m40C, each written in a run of its own from the engine's
  SDC without port drivers, so that each corner has its own clock-to-output
  and the top's drivers are not counted twice.
* The views carry the engine's clock insertion delay as the clock pin's
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (1.36 to 2.08 ns
  at the slow corner over the input slew), which the top's tree balances
  against.
* ``final.gds`` holds the routed engine under the cell name ``eddy_engine``.
  The top's GDS takes it in whole, and sign-off accepts it only after the
  engine's own run on that same file.
