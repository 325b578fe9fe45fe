====================================
009 Engine outline from its own area
====================================

The engine was synthesized again with twelve scan chains and placed on an
outline sized from its placed cell area at 52% utilization
(``doc/integration.rst``, section 2.1). The outline grows from 1,120.32 x
1,598.94 um to 1,506.24 x 2,147.04 um, with the same aspect ratio of 0.70.
Timing and the floorplan check are met at the first pass.

9.1 Cause and fix
=================

The planned outline had been sized for about 16,000 cells, and the engine
has 44,726. At 85% the floorplan check failed on utilization, and six chains
of 1,937 flops failed its chain length. The core is now 3,106 sites by 564
rows, and the flow stitches twelve chains. The ports keep the last 597 um
of the crossbar edge, from y = 1,550 um in the engine's frame (first pass:
1,540 um).

9.2 Result
==========

The first pass on the new outline is compared with run 004 in the following
table.

=============================  ===================  ===================
Figure                         Run 004              Run 009
=============================  ===================  ===================
Outline (um)                   1,120.32 x 1,598.94  1,506.24 x 2,147.04
Cells at synthesis             44,665               44,726
Cells after placement          51,052               51,930
WNS, detailed (ns)             +0.521               +0.301
Utilization                    85.0%                47.0%
Chains                         6 of 1,937           11 of 969, 1 of 959
=============================  ===================  ===================

The worst path ran from ``sym_ready`` to ``u_state.level[6]`` with 0.301 ns
to spare. The floorplan check reported::

    ok:   utilization 47.0%
    ok:   3 SRAMs, keep-outs clear
    ok:   pins on their edges
    ok:   12 chains on clk: 969 969 959 969 969 969 969 969 969 969 969 969

Left open at this pass: a slew of 0.65 ns against 0.60 ns at
``u_state.u_sram.u_mem/A_WEN`` and 70 fF against 60 fF on three of the
state SRAM's outputs. Run 010 removes both.
