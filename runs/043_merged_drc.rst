=====================
043 Merged DRC
=====================

The top's GDS is merged by ``flow/def2gds.py``, which reads the top's DEF
and takes every cell's layout from a GDS file: the standard cells and the
SRAM from the kit, and ``eddy_engine`` from ``build/eddy_engine/final.gds``.
The ``eddy_engine`` cell of ``build/eddy_pic/final.gds`` therefore holds
the engine's whole layout, 538,026 instances and its own wiring, and is
placed four times. ``make handoff`` copies that file unchanged to
``build/handoff/eddy_pic/eddy_pic.gds``. Sign-off's DRC of the top reads a
GDS of its own, ``drc/checked.gds``, in which no ``eddy_engine`` cell is
left. Inside the lower-left engine's outline it holds no Activ, Cont,
Metal1, Metal2 or Metal4 shape, and run 032 (section 32.5) lists what it
does hold. The top's wiring had therefore never been checked against the
engines' shapes.

``make check-merged-drc`` now runs the kit's main DRC rules over the merged
GDS with the engines in place, and ``make check-merged-drc-bad`` shows
that it fails on a damaged copy. Both ran on the release 1.1 layouts (top
GDS sha256 prefix ``c145addc``, the file of run 039 and of its hand-off) at
``25ee9f5``, at the same time, with 3 threads between them. The damaged
copy's last step, which looks for the marker, reads the reports with the
driver of ``4349b88``. ``$RELEASE``
below stands for the working tree that holds the release 1.1 build, and no
layout was rebuilt.

43.1 Rules
==========

The deck is the kit's ``ihp-sg13g2.drc``. Sign-off runs it on the top in
three parts (back end, front-end tables, wells) with ``no_recommended=false``,
and the check runs the same rules in two parts, listed in the following
table. The rule names in the two reports of the test run in section 43.4
are exactly the 590 of sign-off's three reports of the top (540, 41 and
9).

=======  =====  ====================================================  =====
Part     Mode   Tables and switches                                   Rules
=======  =====  ====================================================  =====
main     deep   ``main`` and the 12 front-end tables other than the   581
                wells, ``no_feol=true``
wells    deep   ``nwell nbulay``, every other group off               9
=======  =====  ====================================================  =====

Both parts run deep, side by side, one thread each in the good run. Deep
mode reads every shape of the merged GDS and is meant to give the markers
of a flat run, but it reports each marker once, in the cell that holds it and in that
cell's coordinates, whatever the number of placements. The deck itself
switches to 500 um tiles for the filler tables of a die over 1 mm2.

The kit's tiled flat mode (500 um tiles with 30 um borders) was tried
first, with 2 threads. It spent 9 minutes counting the merged layers and 6
minutes on the general derivations, with 12.7 GB, then 20 s on Act.a and
over 8 minutes on Act.b without finishing it, a rule that took 3 s in
sign-off's run of the top with abstracts. It was stopped there
(``build/merged_drc/tiled_try``). A flat run without tiles was not tried.

43.2 Good run
=============

The command was::

    make check-merged-drc MERGED_GDS=$RELEASE/build/eddy_pic/final.gds MERGED_DRC_THREADS=2

The wells part finished in 878 s with 3.3 GB and no marker in its 9
rules::

    KLayout DRC run for tables 'nwell nbulay' completed in 878.3 seconds

The main part was still running when this record was written. In 43
minutes it had read the GDS and made the general derivations (6 minutes)
and finished 30 of its 581 rules, with 5.5 GB. The front-end rules over 20
million contacts take minutes each (Cnt.a 4, Cnt.c 6), and the filler
tables, which the deck runs on tiles, took 9 minutes (Activ:filler) and 16
minutes (GatPoly:filler) although the drawing holds no filler. On the 28
rules that both had finished, the merged run took 19 times as long as
sign-off's run of the top with abstracts. At that ratio the main part
would end about 110 minutes after its start, which is an estimate and not
a measurement. Its verdict, the marker count of each rule and the time
will be in ``build/merged_drc/good/summary.txt``, and the markers in
``main.lyrdb`` and ``wells.lyrdb`` beside it.

The good run is compared with the release 1.1 sign-off of the top (run 039)
in the following table.

=========================  ==================  ==================
Figure                     Sign-off, top       Merged, this run
=========================  ==================  ==================
Engines                    abstract            538,026 instances
Cont polygons, flat        3,206,957           19,831,298
Activ polygons, flat       189,811             1,666,695
Well rules                 274 s, 0 markers    878 s, 0 markers
Main rules                 257 s and 238 s,    not finished
                           0 markers
=========================  ==================  ==================

43.3 Damaged copy
=================

The damaged copy moves one Metal2 piece of the top, 0.20 x 1.04 um at
(1438.94, 571.94), 10.5 um east of the lower-left engine, into the engine to
(1408.465, 582.365). There it lies 0.10 um above the engine's own Metal2
wire from (1408.415, 581.975) to (1412.305, 582.265), against the 0.21 um
of M2.b, and touches no other Metal2. The command was::

    make check-merged-drc-bad MERGED_GDS=$RELEASE/build/eddy_pic/final.gds MERGED_DRC_THREADS=1

The run on the damaged copy uses one thread, so its parts run one after
the other. Its main part was at the same rule as the good run's when this
record was written, and its verdict will be in
``build/merged_drc/bad/run/summary.txt``. The target then passes only if
that run fails and a marker of the top cell lies within 0.5 um of the
moved piece.

A flat copy of a 90 x 60 um window of the damaged GDS around the moved
piece was checked with the main part's deck and switches as a probe
(``build/merged_drc/bad_window``). It found the broken spacing, along with
width and enclosure markers where the window cuts shapes at its edges::

    M2.b  edge-pair: (1408.415,582.265;1408.85,582.265)|(1408.665,582.365;1408.465,582.365)

43.4 Failures of the check itself
=================================

On a test GDS of one engine cell holding a Metal2 wire 0.1 um from a top
Metal2 wire, the check ran all 590 rules in 12 s and failed with status 1
on two M2.b markers of that one pair, one in the top cell and one in the
wire's own cell in its own coordinates. Each way in which the check cannot run was seen to end
with status 2 and an error line, never as a pass or as the markers that the
damaged copy expects, as listed in the following table. These runs used
the same test GDS where a layout was needed.

==========================================  ==========================================================
Input                                       Result
==========================================  ==========================================================
deck path that does not exist               ``no deck .../missing.drc``
GDS path that does not exist                ``no GDS /tmp/.../none.gds``
sign-off's ``drc/checked.gds`` (abstracts)  ``no cell eddy_engine in .../checked.gds``
time-out of 3 s                             ``main did not finish in 3 s``, KLayout killed
deck that raises an error                   ``main ended with status 1``
summary with a word for a marker count      ``unparsed summary line``
summary without the wells part              ``summary ... lacks a part``
==========================================  ==========================================================

43.5 Not covered
================

LVS of the merged GDS was not run, so the engines' pins as drawn are still
compared with the top's nets only through the abstract. Density and metal
fill were not checked, since neither level has fill. The kit's extra rules,
the antenna rules and the seal ring were not run on the merged GDS. The
check is not part of ``make signoff`` or CI, and it was run once on each
input.
