===========================
Eddy-PIC floorplan note
===========================

Eddy-PIC is laid out at two levels. The engine, ``eddy_engine``, is placed
and routed once. The top, ``eddy_pic``, places four copies of it in the
corners of the die, mirrored so that every crossbar edge faces a centre
column, which holds the eight sample banks and the top's own logic. Every
side at both levels is a whole number of sites (0.48 um) and rows
(3.78 um), so that the mirrored copies stay on the cells' grid and on the
top's tracks. The layout figures in this note are those of the release 1.1
layouts with ``FINGERS`` set to 8, read from their DEF files and sign-off
reports (run 039). The engine's outline of 455 rows was set in run 038.


1 Top die
=========

1.1 Die and core
----------------

The die and the core are given in the following table. The core stands 16
sites and 2 rows in from each edge of the die.

=========  ==============  ========================  ============
Item       Sites x rows    Size, um                  Area, mm2
=========  ==============  ========================  ============
Die        8,452 x 932     4,056.96 x 3,522.96       14.29
Core       8,420 x 928     4,041.60 x 3,507.84       14.18
=========  ==============  ========================  ============

The aspect ratio, width over height, is 1.152. Cells and macros cover 85.1%
of the core, with the engines and banks counted as macros (run 039).


1.2 Engines
-----------

Each engine is placed so that its crossbar edge faces the centre column and
its ports lie at the end of that edge nearest the die's horizontal centre
line (y = 1,761.48 um). The placements are listed in the following table,
with the origin at the lower-left corner of the placed outline.

=============  ===========  ===========  ======================  ==============
Instance       Corner       Orientation  Origin, um              Crossbar edge
=============  ===========  ===========  ======================  ==============
``u_engine0``  south-west   R0           7.68, 7.56              east
``u_engine1``  north-west   MX           7.68, 1,780.38          east
``u_engine2``  south-east   MY           2,628.48, 7.56          west
``u_engine3``  north-east   R180         2,628.48, 1,780.38      west
=============  ===========  ===========  ======================  ==============

The west pair and the east pair each stand 10 rows (37.80 um) apart, from
y = 1,742.58 to 1,780.38 um, measured between the placed outlines. These
two channels bring the sample and symbol buses in from the die's edges. The
port zones of the south engines lie from y = 1,122.58 to 1,742.58 um and
those of the north engines from 1,780.38 to 2,400.38 um, so the four port
edges span 1,277.80 um on the two sides of the column.

1.3 Centre column and banks
---------------------------

The centre column lies between the engines, from x = 1,428.48 to
2,628.48 um (1,200 um), over the whole core height. It holds the eight
banks (RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 x 191.34 um) in two stacks of
four, below and above a crossbar channel at mid-height, and the top's cells
around them. Every bank stands at x = 1,636.74 um, which leaves strips of
208 um west and 207 um east of the stacks, measured to the banks' edges.
The banks are listed in the following table from south to north. An R0 bank
has its pins on its south edge, an MX bank on its north edge.

======  ===========  ===========  =====================================
Bank    y, um        Orientation  Pin edge faces
======  ===========  ===========  =====================================
0       230.58       R0           the south end of the column
1       427.14       MX           the lower bank channel
2       721.98       R0           the lower bank channel
3       918.54       MX           the crossbar channel
4       2,411.64     R0           the crossbar channel
5       2,608.20     MX           the upper bank channel
6       2,903.04     R0           the upper bank channel
7       3,099.60     MX           the north end of the column
======  ===========  ===========  =====================================

The spaces along the column are listed in the following table.

============================  ===========  ===========  ===========
Space                         From y, um   To y, um     Height, um
============================  ===========  ===========  ===========
South end of the column       7.56         230.58       223.02
Between banks 0 and 1         421.92       427.14       5.22
Lower bank channel            618.48       721.98       103.50
Between banks 2 and 3         913.32       918.54       5.22
Crossbar channel              1,109.88     2,411.64     1,301.76
Between banks 4 and 5         2,602.98     2,608.20     5.22
Upper bank channel            2,799.54     2,903.04     103.50
Between banks 6 and 7         3,094.38     3,099.60     5.22
North end of the column       3,290.94     3,515.40     224.46
============================  ===========  ===========  ===========

The crossbar channel is centred within 0.72 um on the die's horizontal
centre line, and it
holds the top's ingress and return registers. The two banks of a pair face
each other with their plain edges. Sign-off reads each bank's array wells as
untied, so the NWell spacing rule (1.8 um) applies between them, and the
second bank then starts on the next row boundary, 5.22 um away. The bank
channels are set at 100 um and come to 103.50 um on the row grid. The bank
data registers are placed under the banks' DOUT pins, in the channels and at
the ends of the stacks.

1.4 Ports
---------

The top's ports are placed as listed in the following table. Every signal
pin lies on the die's edge.

====================================================================================  =====  ==============  ===============================================
Ports                                                                                 Edge   Layer           Span, um
====================================================================================  =====  ==============  ===============================================
``clk``, ``rst_n``, ``cfg_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  south  Metal2          x = 1,428.48 to 2,628.48, the column's width
``smp_data``, ``smp_valid``, ``smp_block``                                            west   Metal3, Metal5  y = 1,742.58 to 1,780.38, the west channel
``sym_data``, ``sym_valid``, ``sym_ready``                                            east   Metal3, Metal5  y = 1,742.58 to 1,780.38, the east channel
``VDD``, ``VSS``                                                                      all    TopMetal2       straps across the die (section 3)
====================================================================================  =====  ==============  ===============================================

``clk`` enters at x = 1,968.00 um and ``rst_n`` at x = 1,997.28 um.

1.5 Layout views
----------------

The top is shown placed and routed in the following figures.

.. figure:: images/eddy_pic_placed.png

   The top placed, with the four engines in the corners and the two bank
   stacks around the crossbar channel in the centre column

.. figure:: images/eddy_pic_routed.png

   The top routed

2 Engine
========

2.1 Outline and core
--------------------

The engine's outline and core are given in the following table. The core
stands 16 sites and 2 rows in from each side.

=========  ==============  ========================  ============
Item       Sites x rows    Size, um                  Area, um2
=========  ==============  ========================  ============
Outline    2,960 x 459     1,420.80 x 1,735.02       2,465,116
Core       2,928 x 455     1,405.44 x 1,719.90       2,417,216
=========  ==============  ========================  ============

The outline was set in run 038 (section 5.4). Cells and SRAMs cover 50.4%
of the core placed and 51.7% routed (run 039).


2.2 SRAMs
---------

The three SRAMs are placed as listed in the following table, in the
engine's own frame. The ring SRAMs are RM_IHPSG13_2P_512x32_c2_bm_bist
(685.49 x 219.77 um), the state SRAM is RM_IHPSG13_1P_256x64_c2_bm_bist
(784.48 x 118.78 um).

==========================  ======  ====================  ===========  ==============
Instance                    Role    Origin, um            Orientation  Pins face
==========================  ======  ====================  ===========  ==============
``u_ring.u_sram_hi``        ring 0  527.60, 1,504.44      R0           south
``u_ring.u_sram_lo``        ring 1  527.60, 1,164.24      MX           north
``u_state.u_sram``          state   68.10, 778.68         R0           south
==========================  ======  ====================  ===========  ==============

Ring 0 stands at the top edge of the core and ring 1 below it, with their
pin edges facing a channel of 120.43 um, in which the ring's read-add-write
pipeline is placed. The east end of the pair lies 200.03 um from the core's
east edge. That strip carries the ports' wires and the drain to
``regen_*``. The state SRAM stands at 45% of the core's height, 60.42 um
off the core's west edge. That strip is the channel for the wires round the
SRAM's west end, so a soft blockage keeps global placement out of it, from
30 um below the SRAM to 30 um above it; legalizing and repair may still use
it. Every register whose D input an SRAM output drives
is placed under that pin, just outside the keep-out, before the design is
repaired, because the SRAMs' read data leaves little of the cycle at the
slow corner.

2.3 Ports
---------

All 401 signal pins of the engine lie on its crossbar edge, east in its own
frame, on Metal3, within the north 620 um of that edge (y = 1,115.02 to
1,735.02 um). ``clk`` sits at y = 1,451.94 um and ``rst_n`` at 1,228.50 um,
both at x = 1,420.80 um (run 039).
The supply pins are the TopMetal1 straps of section 3.

2.4 Layout views
----------------

The engine is shown placed and routed in the following figures, in its own
frame.

.. figure:: images/eddy_engine_placed.png

   The engine placed, with the ring pair at the north end beside the port
   edge and the state SRAM at mid-height near the west edge

.. figure:: images/eddy_engine_routed.png

   The engine routed

3 Power grid
============

The grid of each level is listed in the following table. The straps of
``VDD`` and ``VSS`` alternate, so the pitch is that of one net, and the
straps of the two nets stand half a pitch apart.

=======  ==========  ==========  ==========  ==========  =============================================
Level    Layer       Direction   Width, um   Pitch, um   Extent
=======  ==========  ==========  ==========  ==========  =============================================
Engine   Metal1      horizontal  0.44        row         rails along every row
Engine   Metal5      horizontal  2.0         40          over the three SRAMs
Engine   TopMetal1   vertical    4.0         60          the whole height, 47 straps, the engine's
                                                         supply pins
Top      Metal1      horizontal  0.44        row         rails along every row
Top      Metal5      horizontal  2.0         40          over the eight banks
Top      TopMetal1   vertical    4.0         60          the whole core height, 135 straps, across
                                                         the engines too
Top      TopMetal2   horizontal  5.0         60          the whole die width, 58 straps of ``VDD``
                                                         and 59 of ``VSS``, the block's supply pins
=======  ==========  ==========  ==========  ==========  =============================================

The rails are joined to TopMetal1 by stacked vias where the straps cross
them. The SRAMs' supply pins are upright Metal4 bars, joined by the Metal5
straps, which in turn are joined to TopMetal1. The Metal5 straps stay over
the SRAMs, because over the rows they would run along the Metal1 rails and
block the rails' vias to TopMetal1. Every SRAM and bank keeps R0 or MX, so
that its Metal4 pins stay upright under the horizontal Metal5 straps. The
top joins the engines' TopMetal1 pins from the TopMetal2 straps that cross
them, and its own TopMetal1 straps to TopMetal2 in the same way.

4 Keep-outs and routing layers
==============================

4.1 Keep-outs
-------------

The keep-outs and spacing targets of both levels are listed in the
following table.

==============================================  =========  =========
Item                                            Engine     Top
==============================================  =========  =========
Halo around every SRAM, bank and engine         10 um      10 um
Space in front of an SRAM's pin edge, least     40 um      40 um
Channel between the engines, most               none       40 um
Placement density target                        0.50       0.40
==============================================  =========  =========

The top places an antenna diode 11 um outside each engine input pin, just
beyond the halo, and one beside every gate that an engine output drives.
The rows hold filler cells only, because the kit's decoupling cells break
its Metal1 rules.

4.2 Routing layers
------------------

The routing layers are listed in the following table, with the share of
each layer's tracks held back in global routing.

==========  ==========  ===================================  ===================================
Layer       Direction   Engine                               Top
==========  ==========  ===================================  ===================================
Metal1      horizontal  cell pins and rails                  cell pins and rails
Metal2      vertical    signals, 65% held back               signals, 30% held back, south pins
Metal3      horizontal  signals, 50% held back, all ports    signals, 20% held back, west and
                                                             east pins
Metal4      vertical    signals, 15% held back               signals, 5% held back
Metal5      horizontal  signals, 15% held back, SRAM straps  signals, 5% held back, west and
                                                             east pins, bank straps
TopMetal1   vertical    supply straps only                   signals, 5% held back, supply
                                                             straps
TopMetal2   horizontal  not used                             supply straps only
==========  ==========  ===================================  ===================================

The engine's abstract obstructs Metal1 to Metal5 over its whole outline and
leaves TopMetal1 open between its supply straps, so the top can route across
the engines on TopMetal1. Clock nets use the same layers as signals.

5 Derivation
============

5.1 Engine outline
------------------

The engine's core is sized for 52% utilization once routed (cells and SRAMs
over the core), within one point. The outline's width is set by the
floorplan of section 5.2, and the height then follows from the routed area
by the rule of section 5.4. The standard cells grow from detailed placement
to the routed design, from the clock tree and the routed repairs, by 3.7%
in release 1.0.1 and by 3.9% in release 1.1. The derivation of both
releases is compared in the following table. Release 1.1 takes its routed
area from the engine's layout on the interim outline (run 038) and was laid
out on the result (run 039).

==================================================  ===============  ===============
Item                                                Release 1.0.1    Release 1.1
==================================================  ===============  ===============
Standard cells, routed, as derived                  938,118 um2      860,700 um2
Two ring SRAMs and the state SRAM                   394,481 um2      394,481 um2
Cells and SRAMs, routed, as derived                 1,332,599 um2    1,255,181 um2
Target utilization, routed                          52%              52%
Core area needed                                    2,562,690 um2    2,413,810 um2
Core width, 2,928 sites                             1,405.44 um      1,405.44 um
Core height needed                                  1,823.4 um       1,717.5 um
Core height in whole rows                           1,825.74 um      1,719.90 um
                                                    (483 rows)       (455 rows)
Outline, 16 sites and 2 rows more on each side      1,420.80 x       1,420.80 x
                                                    1,840.86 um      1,735.02 um
Aspect ratio, width over height                     0.77             0.82
==================================================  ===============  ===============

Synthesis of the release 1.1 engine gives 35,216 cells, 8,091 of them
registers. The engine placed at 50.4% (1,218,467 um2 with the SRAMs) and
routed at 51.7% (1,250,569 um2), so the clock tree and the repairs after it
add 1.3 points (run 039). In release 1.0.1 they added 1.6 points, and over
the floorplan trials 1.4 to 1.6. The routed target is held at 52 +/- 1%,
and the placed engine at 49.6 to 51.6%, which is the same band less the
1.4 points that come later.


5.2 Engine floorplan
--------------------

The floorplan follows the engine's data flow. Every port sits on the
crossbar edge, within its north 620 um, because the port edges of two
engines and the channel between them (2 x 620 + 37.8 = 1,277.8 um) must fit
into the top's crossbar channel of 1,300 um. The ring pair stands at the
north end beside the ports, so that the drain to ``regen_*`` and the
respread writes into the ring stay short. Its channel of 120 um holds the
ring's read-add-write pipeline. The state SRAM feeds logic on both sides of
it, and stands at mid-height near the west edge. A mixed-size global
placement with the SRAMs free put the state SRAM at the west edge at
mid-height and the ring pair at the north end, and the fixed placement
follows it.

The strip east of the ring pair and the state SRAM's place were settled in
global-route trials on the netlist of release 1.0.1, listed in the following
table.

======================  ===============================  ==========  ===============
Strip east of ring, um  State SRAM                       Overflow    Setup slack, ns
======================  ===============================  ==========  ===============
120                     R0, flush with the west edge     100         +0.55
120                     MX, flush with the west edge     255         +0.36
200                     R0, 60 um off the west edge      1           +0.45
160                     R0, 60 um off the west edge      3           not recorded
======================  ===============================  ==========  ===============


Flush against the west edge, the state SRAM left no way round its end, and
global routing overflowed there. In MX its pins faced north, and the
overflow rose further. The 200 um strip was kept. The cells are spread at a
placement density of 0.50, close to the utilization, so that they cover the
whole core. At 0.60 they clustered at the port end and left the west strip
and the south-east corner empty. The release 1.1 engine overflowed 76 times
in global routing and ended detailed routing with no violations. Sign-off
gives it a setup slack of +0.617 ns and a hold slack of +0.029 ns
(run 039).


5.3 Top die
-----------

The die's height is that of two engines and the channel between them, and
its width that of two engines and the centre column. The column's length is
thus set by the engines, and its width by routing.

Each engine brings about 400 ports to its crossbar edge. With the banks
stacked tight around a 150 um crossbar channel, those ports faced the banks'
sides, and about 800 nets a side ran along 80 um strips to the channel. The
crossbar channel was therefore made 1,300 um, a little more than the span
of the four port edges, and the banks stand in two stacks of four below and
above it. The strips beside the stacks then carry the banks' own buses and
the configuration and scan nets. On the previous die, strips of 80 um
overflowed by 11,501 tracks and strips of 200 um by 404. With 100 um
channels between the bank pairs the overflow was 97 tracks, and 119 once the
banks of a pair stood 5.22 um apart, which detailed routing cleared
(run 018).

The column of 3,507.84 um holds the two bank stacks of 879.30 um, the
crossbar channel of 1,301.76 um and the top's cells (1.00 mm2 routed,
run 039), which stand at the ends of the column, in the channels and beside
the stacks. Its width was set in global-route trials on the die of release
1.0.1, listed in the following table.

==================  ====================  ==========
Column width, um    Engine width, um      Overflow
==================  ====================  ==========
1,043               1,387.20              13,294
1,200               1,387.20              139
1,200               1,420.80              62
==================  ====================  ==========


The column of 1,043 um gave a square die, but left strips of only 119 um
clear beside the lower bank pair, and most of the overflow ran vertically
in them. At 1,200 um they are about 198 um clear of the halos.

The engine's aspect and the column's width were chosen together. The
engine's width must hold the ring pair (685.49 um), the 200 um strip east of
it and the logic west of it. With the column at 1,200 um, a square die would
need engines of 1,352 x 1,933 um, whose column would be 4.68 mm2 against
about 3.6 mm2 needed. Flatter engines shorten the column but widen the die.
With the engines of release 1.0.1 (1,420.80 x 1,840.86 um) the column was
4.46 mm2 and the die 15.15 mm2, against 18.38 mm2 on the die before it
(4,227.84 x 4,347.00 um). With the shorter engines of release 1.1
(1,420.80 x 1,735.02 um, section 5.4) the column is 4.21 mm2, its ends are
223.02 and 224.46 um long, and the die is 14.29 mm2, 5.7% smaller than in
release 1.0.1.

The release 1.1 top overflowed 25 times in global routing and ended
detailed routing with no violations. After the routed repair sign-off gives
it a setup slack of +0.146 ns and a hold slack of +0.040 ns (run 039).



5.4 Outline from the cell area
------------------------------

Both outlines follow from one figure, the engine's routed standard-cell area
A. The engine's core keeps the width W = 1,405.44 um (2,928 sites) that the
floorplan of section 5.2 sets, and takes the fewest whole rows of 3.78 um
that hold A and the SRAMs' S = 394,481 um2 at the target utilization
u = 0.52::

    rows          = ceil((A + S) / (u x W x 3.78 um))
    engine height = 3.78 um x rows + 2 x 7.56 um
    engine width  = 1,405.44 um + 2 x 7.68 um = 1,420.80 um

A whole row is 5,313 um2, 0.2 point of utilization, so the rounding keeps
the routed engine between 51.8% and 52%. The die then holds two engines and
the column of 1,200 um across, and two engines and the channel of 37.80 um
between them up::

    die width  = 2 x engine width + 1,200 um + 2 x 7.68 um
    die height = 2 x engine height + 37.80 um + 2 x 7.56 um

The arrangement of sections 1 and 5.3 is kept. The column's height,
2 x engine height + 37.80 um, must hold the two bank stacks
(2 x 879.30 um), the crossbar channel (1,301.76 um) and the top's cells at
its ends, and the crossbar channel still spans the four port edges
(1,277.80 um), since the engine's ports stay within the north 620 um of its
edge. The formula is evaluated in the following table for the area of
release 1.0.1, for the interim ceiling of release 1.1 and for the routed
area of release 1.1, which sets the outline now.

======================================  ==========  ==========  ==========
Item                                    Release     Interim     Routed
                                        1.0.1       1.1         1.1
======================================  ==========  ==========  ==========
Routed standard cells A, um2            938,118     870,000     860,700
Core rows                               483         458         455
Engine outline, um                      1,420.80 x  1,420.80 x  1,420.80 x
                                        1,840.86    1,746.36    1,735.02
Engine area, um2 (goal at most          2,615,494   2,481,228   2,465,116
2,615,500)
Routed utilization                      51.93%      51.97%      51.93%
Die, um                                 4,056.96 x  4,056.96 x  4,056.96 x
                                        3,734.64    3,545.64    3,522.96
Die area, um2 (goal at most             15,151,285  14,384,520  14,292,508
15,151,300)
Column height left for the top's        659         470         447
cells, um
======================================  ==========  ==========  ==========

The routed area of release 1.1 was read from the engine's final layout on
the interim outline (1,255,167 um2 with the SRAMs). Laid out again on the
outline of 455 rows, the engine's cells took 856,500 um2 and the engine
routed at 51.75% (run 038). A further round from that area gave 453 rows,
859,956 um2 and 52.13%, so the area moves by about 0.5% from one outline to
the next with the clock tree and the repairs, whatever the outline. The
outline of 455 rows is kept, since it is inside the target band and its
layout has the fewer cells. The release 1.1 layout on it has 856,088 um2 of
standard cells and routes at 51.74% (run 039), 0.19 point below the
formula's 51.93%.

When a new engine netlist is ready, it is laid out once on the standing
outline, and A is read from the final stage's figures as the area less the
SRAMs. Only ``routed_cell_area`` in the engine's settings
(``flow/engine/setup.tcl``) then changes. The engine's height, its port span
(``pin_edge_from``) and the top's die follow from it, the top's through the
size that the engine's abstract gives. Both levels are then built again, and
the utilization check of ``make signoff`` shows whether the new layout lands
within 52 +/- 1%. One more round is needed only if the utilization falls
outside that band. A moves by up to 0.5% (about 4,300 um2, most of a row)
between outlines a few rows apart, so the layout can land a quarter point
outside 51.8% to 52%, and further rounds do not settle closer to 52%.
