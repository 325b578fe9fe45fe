=========================
032 Abstract read-back
=========================

The engine's LEF leaves TopMetal1 open between its supply straps, so that
the top can route across the engines on that layer, and the top's LEF
leaves TopMetal2 open in the same way. The hand-off read-back compared each
GDS's top cell and box with its LEF, but neither the pins nor what lies on
the open layers. A new step of the read-back now holds every LEF pin and
every open layer to the GDS. The top's sign-off logs were also read for
what its DRC and LVS saw of the engines. All runs were made at ``3eb8212``
with ``scripts/handoff_check.py`` and ``scripts/check_handoff.sh`` changed
in the working tree, on the layouts of release 1.0, with 2 threads.

32.1 Views
==========

The views in ``build/handoff`` were written before the release (manifest
commit ``2754f53``, dirty tree) and hold an older top GDS (sha256 prefix
``f62ac43f``). Fresh views were therefore built from the final databases of
both levels, before the scripts were changed::

    make -j2 handoff-views HANDOFF_DIR=build/h102/handoff THREADS=2

It took 58 s. The manifest names 24 files and commit ``3eb8212`` with a
clean tree, and its GDS files are those of the release (``31cbe920`` for
the engine, ``048fa9bd`` for the top). The engine's LEF is byte for byte
that of ``build/handoff``, and the top's differs from it only in the
antenna figures of one pin.

32.2 Pins and metal step
========================

The step (``handoff_check.py abstract``) runs after the layout step and
reads each level's LEF and GDS with KLayout from Python. The LEF is parsed
statement by statement, and any statement it does not know is a fault.
Layers are taken from the platform's layer map, the same file that the GDS
writer used. The metal layers and their GDS numbers are listed in the
following table.

==========  ========  ======  ======  ======
Layer       Drawing   Pin     Label   Fill
==========  ========  ======  ======  ======
Metal1      8/0       8/2     8/25    8/22
Metal2      10/0      10/2    10/25   10/22
Metal3      30/0      30/2    30/25   30/22
Metal4      50/0      50/2    50/25   50/22
Metal5      67/0      67/2    67/25   67/22
TopMetal1   126/0     126/2   126/25  126/22
TopMetal2   134/0     134/2   134/25  134/22
==========  ========  ======  ======  ======

For each level, the step checks the following.

* Every pin rectangle of the LEF, signal pins and supply straps alike, is
  covered by the GDS's drawing and pin shapes on its layer.
* Every pin has a label with its name on one of its rectangles. The GDS
  writer labels each supply once, on one strap, so a label on each
  rectangle is not required.
* Every label of the level's own cell lies on a pin rectangle of its name.
* On every layer without a blanket obstruction (a rectangle over the whole
  outline), no drawing, pin or fill shape lies outside the LEF's pins and
  obstructions.

The engine is taken with all its cells. The top is taken without its four
engines, which are checked in the engine's own GDS. A missing file or map,
a LEF layer that the map lacks, a pin without a rectangle or a coordinate
off the GDS grid is a fault as well. Cut layers are not checked, since
every via has its metal above and below.

32.3 Good run
=============

The read-back of the fresh views passed in 66 s::

    HANDOFF_DIR=build/h102/handoff CHECK_JOBS=2 scripts/check_handoff.sh good
    pins and metal: PASS
    hand-off read-back good: PASS (66 s)

The new step took 6.4 s on its own. Its figures are listed in the following
table. The layers not listed have no pins and a blanket obstruction at
both levels.

===========  =========  ===========  ===========  ============  =======
Level        Layer      Rectangles   Labels on    Open layer    Outside
                        covered      their pins   shapes
===========  =========  ===========  ===========  ============  =======
eddy_engine  Metal3     401 of 401   401 of 401   obstructed
eddy_engine  TopMetal1  141 of 141   2 of 2       10,115        0
eddy_engine  TopMetal2  none         none         0             0
eddy_pic     Metal2     199 of 199   199 of 199   obstructed
eddy_pic     Metal3     54 of 54     54 of 54     obstructed
eddy_pic     Metal5     46 of 46     46 of 46     obstructed
eddy_pic     TopMetal2  372 of 372   2 of 2       14,972        0
===========  =========  ===========  ===========  ============  =======

The engine's TopMetal1 shapes are its 47 straps and the landing pads of its
vias from Metal5, and every one of them lies on a strap of the LEF. The
same step run alone on the older views in ``build/handoff``, which it only
reads, passed with the same figures.

32.4 Bad run
============

Two damages were added to the bad run's copies, next to the three it had.
The five damages and the faults they gave are listed in the following
table.

==============================================  ==================  ==========================================
Damage                                          Copy                Fault lines
==============================================  ==================  ==========================================
Pin ``sym_valid`` removed                       top LEF             ports differ, pins read by the layout
                                                                    tool (3), label ``sym_valid`` on no LEF
                                                                    pin
Loaded net removed                              engine SPEF, slow   drivers unannotated (3)
Unknown pin in a false path                     top SDC, capture    warnings in both timers (4)
Pin ``bank_req_addr[0]`` moved 10 um north      engine LEF          rectangle not covered, no label on it,
                                                                    label on no LEF pin
TopMetal1 box of 15 x 10 um at (30, 900) um     engine GDS          metal outside pins and obstructions
==============================================  ==================  ==========================================

The run found 16 fault lines, every expected one among them, and passed in
76 s::

    HANDOFF_DIR=build/h102/handoff HANDOFF_BAD_DIR=build/h102/handoff_bad CHECK_JOBS=2 \
        scripts/check_handoff.sh bad
    FAULT eddy_engine Metal3: pin bank_req_addr[0] at (1420.08,1230.84;1420.8,1231.04) is not covered by metal, 0.058 um2 bare
    FAULT eddy_engine Metal3: pin bank_req_addr[0] at (1420.08,1230.84;1420.8,1231.04) has no label bank_req_addr[0] on it
    FAULT eddy_engine TopMetal1: metal outside the LEF's pins and obstructions, 1 piece of 150.000 um2 in all, first at (30,900;45,910)
    pins and metal: FAIL (5 faults)
    hand-off read-back bad: PASS, the damaged LEFs, GDS, SPEF and SDC each failed (76 s)

The moved pin lands partly on the metal of ``bank_req_valid`` beside it, so
only 0.058 um2 of it is bare, and the missing label is what names it.

32.5 What the top's DRC and LVS saw of the engines
==================================================

The top's whole run with the extra rules (``build/signoff/eddy_pic.extra``,
on ``048fa9bd``) passed with the following note in both its DRC and LVS
sections::

    black boxes, not checked inside: eddy_engine (passed in .../signoff/eddy_engine/report.json)

The engine run named there passed its DRC with 862 rules and its LVS on the
same engine GDS, ``31cbe920``.

Every DRC deck of the run read ``drc/checked.gds``. That file has no engine
cell. Its shapes inside each engine's footprint were compared with the
engine's GDS placed there, in a one-off measurement with KLayout from
Python. The areas are listed in the following table, for ``u_engine0`` and
as the range over the four engines.

==================================  ==============  ==============  ================
Layer                               Engine GDS,     DRC's GDS,      DRC's GDS,
                                    um2             ``u_engine0``   four engines
==================================  ==============  ==============  ================
Activ, GatPoly, Cont, pSD, NWell    9.35 M shapes   0               0
Metal1                              679,794.9       0               0
Metal2                              305,651.7       8.8             5.8 to 10.3
Metal3                              361,070.8       1,239.0         1,239.0
Metal4                              329,343.6       169.0           166.2 to 169.3
Metal5                              161,121.7       65.4            65.4 to 110.0
TopMetal1                           346,081.7       346,081.7       346,081.7
Via1 to Via4, TopVia1               65,654.5        0               0
SRAM marker (25/0)                  243,794.2       243,794.2       243,794.2
==================================  ==============  ==============  ================

So the DRC saw each engine's 47 TopMetal1 straps whole, the markers of its
six SRAMs, and 1,482 to 1,526 um2 of Metal2 to Metal5 at the east edge,
where the pins are. That metal is the 401 pins and pieces of the wires that
end at them, between y = 1,162 and 1,800 um in the engine's own
coordinates, reaching up to 206 um inward on Metal3 and 195 um on Metal5.
The Metal2, Metal4 and Metal5 figures differ a little between the four
engines. The DRC saw nothing inside the engine apart from the straps, and
no shape of the engine near its north, south and west edges. Over
``u_engine0``, the top's own TopMetal1 lies on the straps in 1,434 landing
pads of its vias from TopMetal2 (22,141 um2), and its other TopMetal1
shapes lie between the straps. The DRC therefore checked the spacing of the
top's TopMetal1 to the engine's straps.

The LVS read ``lvs/extracted.gds``, in which each engine is a cell of
exactly 401 Metal3 rectangles (57.7 um2) and 141 TopMetal1 rectangles, the
pin shapes of the LEF, each with a label of its pin's name. Magic extracted
448 nodes from it, 401 on Metal3 and 47 on TopMetal1 (23 ``VDD``, 24
``VSS``), and no device. The comparison at each engine was therefore that
of the top's nets on its 401 signal pins and 47 straps, each strap a node
of its own::

    macro/eddy_engine: 0 faults at the macro's edge
    gds/macros: 0 macros differ from their own GDS files
    top/eddy_pic: compared 231129 instances, 51608 nets and 301 ports

32.6 Not run
============

The sign-off command was not run again, and neither DRC nor LVS was run
on the merged GDS. The whole read-back was not run on ``build/handoff``,
since its good run writes its check folder there. The measurements of the
DRC's and LVS's GDS files were one-off and are no check of the project.

The top's DRC did not check its shapes against the engine's Metal1 to
Metal5 away from the east-edge pins, including all engine metal near the
other three edges, against the engine's vias, or across the engine's edge
on the front-end layers (wells, taps, latch-up). The top's LVS took the
engine's pins from the black box, not from the engine's layout, so it did
not check that the engine's GDS has its pins where the LEF puts them. The
read-back of section 32.2 now checks that for the hand-off views. The
engine's insides rest on its own sign-off of the same GDS.
