=================================
002 Engine placement, first pass
=================================

The engine was placed through detailed placement with scan flops, clock
gates, 5% derates and 0.25 ns uncertainty at the slow corner, with wire
values estimated from placement. Timing was met, but the floorplan check
failed on utilization and chain length, both of which follow from the size
of the RTL (run 001).

The figures are listed in the following table.

=========================  ================  ==================
Figure                     Global placement  Detailed placement
=========================  ================  ==================
WNS (ns)                   -0.199            +0.344
TNS (ns)                   -0.20             0.00
Worst hold, ideal clock    -0.600            -0.561
Utilization                84.3%             85.0%
Cells                      49,575            51,098
=========================  ================  ==================

The floorplan check reported::

    MISS: utilization 85.0% outside 40 to 60%
    ok:   3 SRAMs, keep-outs clear
    ok:   pins on their edges
    MISS: chain scan_in[0] has 1937 flops, over 1000

The hold misses are into the SRAMs under ideal clocks and are left to hold
repair after the clock tree. Routing was not tried, so the overflow and DRC
columns are empty.
