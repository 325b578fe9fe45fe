==========================================
001 Engine synthesis, first count of cells
==========================================

The engine RTL (``rtl/eddy_engine.sv`` and ``rtl/eng_*.sv``, uncommitted work
on 55ef440) was synthesized flat at the slow corner with registers kept under
their source names. It is 2.8 times the planned size.

The counts of the first synthesis are listed in the following table.

==========================================  ===========  ==========
Figure                                      Planned      Synthesis
==========================================  ===========  ==========
Cells                                       16,000       44,779
Buffers and inverters                                    6,821
Registers                                                11,618
Clock gates (``sg13g2_slgcp_1``)                         74
Other logic cells                                        26,263
Area with the three SRAMs (um2)                          1,275,921
==========================================  ===========  ==========

From the log::

    Note: [FLOW-040] 44779 cells, 11618 of them registers, area 1275920.9;
    the clock of 8.14 ns is met with 0.003 ns to spare

Consequences:

* The cells and SRAMs fill 73% of the planned 1,120 x 1,600 um core before
  scan, and 85% after the scan swap and repair (run 002), against the 52% on
  which the die was sized. At 52% the engine would need about 2.86 mm2 of
  core.
* Six chains of 11,618 flops are 1,937 flops long, against about 1,000.
* The sign-off limit of 32,000 cells (``signoff/eddy_engine.limits.toml``)
  allows 48,000 at the size check, so the netlist stands just under it.
