================================
025 Top die at F = 8
================================

The top was laid out around the engine of run 024 on a smaller die. The
centre column's width was tried at global route, a setup miss that only
sign-off saw was traced to slow-slew wires, and the routed repair's margin
was raised to cover it (``f7218eb``).

25.1 Column width
=================

The engine's area is fixed by its 52% target, so the die's two sides move
together: a narrower column with taller engines gives a squarer die. The
trials of the following table used the same top netlist.

=======================  ===========  ===============  ===========
Engine outline (um)      Column (um)  Die (um)         GR overflow
=======================  ===========  ===============  ===========
1,387.20 x 1,890.00      1,043        3,833 x 3,833    13,294
1,387.20 x 1,890.00      1,200        3,990 x 3,833    139
1,420.80 x 1,840.86      1,200        4,057 x 3,735    62
=======================  ===========  ===============  ===========

At 1,043 um, 12,771 of the overflow was vertical, in the 119 um strips
beside the lower bank stack, where the banks' buses and the configuration
and scan nets run to the crossbar channel. At 1,200 um the strips are
208 um, as before. The last row was kept: 4,056.96 x 3,734.64 um, 15.15 mm2
against 18.38 mm2 at F = 12, with an aspect of 1.09. In its picture the
column's north end above the banks is sparsely used over about 300 um,
against about 600 um at each end before.

25.2 Routed repair margin
=========================

The whole sign-off run of the first layout (routed repair aiming at 0.10 ns
of setup) failed on one endpoint::

    fail setup/func/slow_1p08V_125C: -0.080288 ns (at least 0),
        u_cfg.hold_addr[9]$_DFFE_PP0P_/Q to u_cfg.core_rdata[5]$_DFFE_PP0P_/D

It is the register port's held word into the read-data register, under the
8 ns bound between the clocks. Its wires cross the column on weak drivers,
with slews of 1.1 to 1.5 ns, and there sign-off's slow capacitance (the
extraction's times 1.12) counts far more than on the usual path. The layout
tool read the same path at +0.289 ns. With the repair aiming at 0.45 ns, the
tool read +0.474 ns over the design and sign-off's slack check +0.232 ns,
with hold +0.087 ns. The layout was identical when rebuilt from the
committed files.

25.3 Other checks of the first run
==================================

The same whole run (``-j 10``, 22.9 minutes) passed DRC, LVS, antennas,
IR drop (0.063%, 0.76 mV), routing, electrical rules and crossings. It also
failed the mutants (the cases at F = 8, run 023), the levels check (the
engine's run had failed its record) and the record of the F = 12 figures,
which were then rewritten from this run and the slack check. Power was
189.2 mW typical, with the engines in.
