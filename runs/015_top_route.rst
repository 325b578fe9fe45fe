===================================
015 Top clock tree, routing and GDS
===================================

The top was synthesized and placed again on the abstract of the routed
engine (run 014), and taken through its clock trees, global route, detailed
route, fill and GDS. The clock trees met their budgets at both corners, but
the centre column overflowed at global route in every pass, and the detailed
route ended with 47,770 violations. The top is not routable on the present
floorplan.

15.1 Flow
=========

The clock tree is built with the engine's own settings (clusters of eight,
a skew bound of 0.15 ns, ``sg13g2_buf_16`` at the root) and balances the
engines' insertion delay from their Liberty views against the top's
registers and banks. The constraints are read again with the tree marked as
built, and the design is repaired for setup and then for hold with a margin
of 0.1 ns at both corners.

Before global routing an ``sg13g2_antennanp`` is placed just outside every
engine input pin and beside every gate that an engine output drives, 1,598
cells in all, and legalized. The global route stage then repairs design
rules, setup and hold on the global routes and routes the touched nets
again. The detailed route is bounded at 900 s a call. Where antenna
violations remain, the fill is taken out, ``repair_antennas`` runs with a
30% margin, and the fill and the detailed route follow once more. The top's
GDS is merged from its DEF, the kit's cells, the bank SRAMs and the engine's
own ``final.gds``.

15.2 Passes
===========

The congestion report gives the tracks over the adjusted capacity, summed
over the crowded gcell edges. The three passes are compared in the following
table.

=============================  ================  ================  ================
Figure                         Pass 1            Pass 2            Pass 3
=============================  ================  ================  ================
Layer adjustment, Metal2/3/4+  0.65/0.50/0.15    0.30/0.20/0.05    0.30/0.20/0.05
TopMetal1 over the engines     blocked           blocked           open
Placement density              0.60              0.60              0.40
Overflow (tracks)              80,167            54,666            49,260
Peak demand over capacity      577%              588%              452%
WNS, global route, slow (ns)   +0.364            -0.298            +0.085
Worst hold, fast (ns)          -0.057            -0.064            +0.100
=============================  ================  ================  ================

Pass 3 was routed in detail. The router stopped after 13 rounds::

    [WARNING DRT-9910] 47770 violations are left after 13 rounds; this layout does not close.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (106880 to 80656 in 16 passes).
    Cure: fewer wires over blocks (most over u_bank.g_bank\[4\].u_mem.u_mem): move or turn them
    so that buses go round, widen the channels, or thin out the supply straps that cross them.

Of the 47,770, 37,903 are metal shorts, 755 cut shorts, 8,956 metal spacing
faults and 138 opens. Metal5 holds 22,312 of them and TopMetal1 18,658, the
layers over the banks and engines. Extraction refuses a layout with shorts, so the timing of the
routed top below comes from placement estimates.

15.3 Cause
==========

The overflow lies in the centre column between y = 1,500 and 2,750 um, the
height of the bank stack, and most of it is vertical. It peaks in the two
strips between the banks and the engines, x = 1,514 to 1,592 um and 2,396
to 2,474 um, and at the crossbar channel on the centre line. Each engine
brings about 400 ports to the end of its crossbar edge, so about 800 nets a
side enter a strip 80 um wide and run along it to the crossbar channel. The
banks block Metal1 to Metal4 over their 784 um width, and the engines block
Metal1 to Metal5, so the strips hold roughly 300 vertical tracks a side
against the 800 nets. The lower layer adjustments and the open TopMetal1
over the engines took the overflow from 80,167 to 49,260 tracks, but no
setting within the floorplan of the specification closes it. The strips
would have to be about 300 um wide each, which takes a centre column of
about 1,400 um and a die of about 4,430 um instead of 3,988 um. That change
was not tried, because the die is fixed in the specification.

15.4 Result
===========

The figures of pass 3 are listed in the following table. Setup is judged at
the slow corner and hold at both.

================================  ==========  ============  ============
Figure                            Tree        Global route  Detail route
================================  ==========  ============  ============
WNS, slow (ns)                    +0.544      +0.085        -0.099
TNS (ns)                          0.00        0.00          -0.24
Worst hold, slow (ns)             +0.135      +0.272        -0.041
Worst hold, fast (ns)             +0.074      +0.100        -0.009
Clock pin of the engines (ns)     1.55-1.62   1.36-1.46     1.27-1.41
Clock pin of the banks (ns)       3.26-3.30   2.98-3.26     2.81-3.12
Latest top register (ns)          3.36        3.37          3.19
Overflow (tracks)                             49,260
Router violations                                           47,770
Antenna violations                                          70
Cells, fill aside                 46,616      49,486        49,578
Utilization                       87.1%       87.3%         87.3%
================================  ==========  ============  ============

The engines' clock pins are reached within the trunk's 1.8 ns. Their
registers then lie 1.46 to 1.87 ns further in (run 011), so the latest
engine register is at about 3.5 ns, within the 5.1 ns limit. The builder
balances the top's registers and the banks against those registers, so the
banks are clocked at 2.8 to 3.3 ns, over the 1.8 ns that the specification
gives the trunk to the banks, though within the 5.1 ns limit. The banks
cannot meet both that share and the balance with the registers that feed
them. The tree of ``clk`` took 1,580 buffers and 19 levels at most, and
that of ``cfg_clk`` 18 buffers with a skew of 5 ps.

Not done: a top that routes, extracted timing of the routed top, and the
wider die.
