=====================================
000 Cell counts and the finger count
=====================================

The engine and the top were synthesized alone at the slow corner as soon as
their RTL was complete, to count cells before the floorplan was drawn and to
choose ``FINGERS``. These were quick runs of synthesis with the cells' and
SRAMs' slow Liberty, the technology LEF and a one-clock SDC, outside the
flow; run 001 repeats the engine's count in the flow.

0.1 Counts
==========

The engine's counts at three finger counts, before and after the first
size reduction, are listed in the following table. Buffers and inverters
are counted apart, as the plan counts cells.

=======  ===========  ===========  ===========  =============  =============  =============
F        First cells  First flops  First buf    Reduced cells  Reduced flops  Reduced buf
=======  ===========  ===========  ===========  =============  =============  =============
8        50,713       9,253        9,540        38,928         9,199          5,636
12       59,077       11,725       11,467       44,737         11,572         6,518
14       60,755       12,499       11,871       45,716         12,282         6,754
=======  ===========  ===========  ===========  =============  =============  =============

"Buf" counts buffers and inverters.

The top's own logic, with the engines as black boxes, came to 31,027 cells
(7,182 flops) at first and 37,057 (7,454 flops) once the residual update
was widened to take one drain beat every two cycles.

The reduction shared one set of gain multipliers between the despread and
the respread on the state SRAM's read word, narrowed the accumulator file
to 18 bits, rotated the block records instead of selecting them, and loaded
registers with a shared enable through clock gates. The engine harness and
every bench run stayed bit-exact throughout.

0.2 Choice
==========

No finger count comes near the plan's 16,000 cells per engine: eight fingers
save only 13% against twelve, because most of the engine (codes, ring,
configuration sets, state and pass control) doesn't scale with fingers.
Twelve fingers keep the twelve users per sector that the requirements name
and the sustained workload needs, and fourteen would miss the block rate
(the specification's cycle table gives 8,508 cycles a period). ``FINGERS``
stays at 12.

The whole design is therefore about 216,000 cells (four engines of 44,700
and a top of 37,000) against the plan's 79,000. The engine's sign-off size
bar (1.5 times its planned 32,000 cells, buffers aside) still holds at
38,200. The excess sits mainly in flops: 11,600 in the engine against the
planned 5,200.

0.3 Open
========

The next reductions, in the order of their saving, are: the three block
records, two waiting configuration sets and the block-start code states
moved into the state SRAM (about 2,400 flops and their selects), three code
slots instead of four, the combine and estimate multipliers shared, and the
weight unit's read overlapped with its products. These were not tried.
