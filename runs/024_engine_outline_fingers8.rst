==========================================
024 Engine outline and floorplan at F = 8
==========================================

With ``FINGERS`` at 8 the engine was synthesized again (38,846 cells,
9,252 registers) and laid out on the old outline of 1,506.24 x 2,147.04 um
to measure its growth. The outline and the SRAM places were then derived
anew, tried at global route, and the chosen floorplan was taken through
the whole flow and the whole sign-off run (``fafafc6``, layout files as
committed there and unchanged since).

24.1 Growth on the old outline
==============================

Cells and SRAMs took 1,299,315 um2 after detailed placement and 1,332,598
um2 routed. The standard cells therefore grew from 904,835 to 938,118 um2,
3.7%, against 4.8% at F = 12. At 52% the routed engine needs a core of
2,562,688 um2. The old floorplan left the engine at 41.9%, and its picture
showed the same cluster at the port end as at F = 12.

24.2 Floorplan trials
=====================

A global placement with the SRAMs free put the two ring SRAMs at the north
end, level with the ports, and the state SRAM at mid-height towards the
west. With the ring pair fixed beside the ports, it put the state SRAM
against the west edge at mid-height. Floorplans on that pattern were then run
through the whole flow on the same netlist, with the results of the
following table (layout tool's figures).

==============================================  =========  =======  ========  ======
Ring pair, port strip; state SRAM               GR overfl  Setup    Hold      Util
==============================================  =========  =======  ========  ======
120 um strip; state flush west, R0              100        +0.527   +0.061    52.1%
120 um strip; state flush west, MX              255        +0.426   +0.079    52.5%
200 um strip; state 60 um in, R0                1          +0.438   +0.053    52.4%
160 um strip; state 60 um in, R0                3          +0.511   +0.077    52.5%
==============================================  =========  =======  ========  ======

Setup and hold are those of the routed, extracted engine. The first trial's
overflow sat in the strip between the ring pair and the ports, and in the
7 um between the state SRAM and the west edge, which only vertical wires
can use. The 200 um strip with the state SRAM 60 um in was kept.

24.3 Chosen outline
===================

The outline is 2,960 sites by 487 rows, 1,420.80 x 1,840.86 um, with the
width set together with the top's die (run 025). The engine's figures on it
are listed in the following table.

==============================  =====================
Figure                          Run 024
==============================  =====================
Utilization placed, routed      50.6%, 52.2%
Global-route overflow           0
Router violations, antennas     0, 0
Layout setup, hold (ns)         +0.431, +0.078
==============================  =====================

The distances of the SRAM paths, measured by ``scripts/sram_paths.tcl`` on
this routed engine and on the old floorplan routed with the same netlist,
are listed in the following table.

==============================================  =============  =============
Path                                            Old floorplan  Run 024
==============================================  =============  =============
Ring SRAM 0 centre to the regen_data ports      2,689 um       712 um
Ring SRAM 1 centre to the regen_data ports      2,349 um       729 um
Ring data registers to their loads, mean        147, 180 um    101, 106 um
State data registers to their loads, mean       388 um         234 um
==============================================  =============  =============

24.4 Sign-off
=============

The whole sign-off run of this layout, ``-j 8``, took 13.4 minutes and
ended::

    SIGNOFF FAIL eddy_engine (not signed off): 28 passed; failed: record

Every check passed but the record, which held the run to the F = 12
figures. Setup slack was +0.419 ns and hold +0.090 ns, the IR drop 0.035%
(0.42 mV), power 33.5 mW, DRC and LVS clean, and lines and branches 99.0%
and 96.6%. The figures were written into ``runs/signoff.csv`` by
``scripts/record_signoff.py``, and the extra-rules run (run 026) is the
engine's next whole run.

The global-route figure of the first reading was 5, taken from a congestion
report that the first F = 8 layout had left behind: the router writes none
when it leaves no overflow. The stage scripts now remove an older report
before routing, and the figure is 0.
