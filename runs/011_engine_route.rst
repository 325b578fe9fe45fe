=================================
011 Engine clock tree and routing
=================================

The engine was taken through its clock tree, repair after the tree, global
route and detailed route, each stage with its own database. The first global
route overflowed at the mouth of the ring SRAMs' channel and missed hold into
the SRAMs. With a wider channel and a repair on the global routes, the
engine routed with no violation and met setup and hold at both corners.

11.1 Cause and fix
==================

The tree is built with clusters of eight sinks at most, because the cells'
fan-out limit of 8 binds the tree too, and with a skew bound of 0.15 ns.
After the tree the constraints are read again with ``clock_tree_built`` set,
so that the port budgets count from the registers' mean clock arrival, and
the design is repaired for setup and then for hold with a margin of 0.1 ns.

The first global route left 42 tracks over the derated capacity on 34 edges,
all at the east mouth of the 80 um channel between the ring SRAMs (x = 677
to 684 um, y = 238 to 302 um), where the 128 ring data nets leave it. Hold
also went from +0.05 ns after the tree to -0.20 ns into the SRAMs, because
the clock wires read shorter from the global routes than from placement::

    Startpoint: u_combine.push_data[2]$_DFFE_PN0P_
    Endpoint:   u_state.u_sram.u_mem
               -0.204   slack (VIOLATED)

The channel was widened to 120 um, and the global route stage now repairs
setup and hold on the global routes and routes the touched nets again.

11.2 Result
===========

The figures of the final pass, with the pin span of run 012, are listed in
the following table. Setup is judged at the slow corner and hold at both,
with 5% derates and 0.25 ns of setup uncertainty.

=============================  =========  ============  ============
Figure                         Tree       Global route  Detail route
=============================  =========  ============  ============
WNS, slow (ns)                 +0.572     +0.579        +0.595
TNS (ns)                       0.00       0.00          0.00
Worst hold, slow (ns)          +0.187     +0.212        +0.241
Worst hold, fast (ns)          +0.088     +0.100        +0.058
Insertion delay, slow (ns)     1.65-2.02  1.52-1.95     1.46-1.87
Register clock spread (ns)     0.373      0.431         0.410
Overflow (tracks)                         2
Violations after routing                                0
Antenna violations                                      0
Cells                          54,434     55,655        55,655
Utilization                    48.2%      48.4%         48.4%
=============================  =========  ============  ============

The first pass, before the fix, is compared in the following table.

=============================  ==============  ==============
Figure, global route           80 um channel   120 um channel
=============================  ==============  ==============
Overflow (tracks, edges)       42 on 34        2 on 2
Worst hold, slow (ns)          -0.204          +0.212
Worst hold, fast (ns)          -0.073          +0.100
=============================  ==============  ==============

The two edges left over the derated capacity lie at the south end of the
port span (x = 1,447 to 1,469 um, y = 1,541 to 1,548 um), and both still had
free tracks, so detailed routing was started. The tree took 2,114 buffers.
The worst setup skew, 1.43 ns, is from a register to a clock gate, which
sits early in the tree. The detail route figures come from parasitics
extracted with the platform's rules. The abstract used by the top is still
written from the placed engine, with an ideal clock.

Not checked: the full sign-off run (slack, clocks, electrical, DRC, LVS and
IR drop were not run on the routed engine), the kit's own DRC deck, and the
top with the routed engine's views.
