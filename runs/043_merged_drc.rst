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
that it fails on a damaged copy. Both ran in the working tree at
``c3913d3`` on a fresh build of the release layouts, whose top GDS has the
sha256 prefix ``c145addc`` of run 039, at the same time, with 3 threads
between them and ``MERGED_DRC_TIMEOUT=14400``. Earlier runs of the same
driver, on a build that was later lost, gave the well-rule time and the
main-rule rates quoted in section 43.1.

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

    make check-merged-drc MERGED_GDS=build/eddy_pic/final.gds MERGED_DRC_THREADS=2 MERGED_DRC_TIMEOUT=14400

Both parts finished. The well rules took 769 s with 3.3 GB and no marker,
and the main rules 9,986 s (2.8 hours) with up to 15.8 GB. The driver
gives each part the time until it was waited for, so the summary shows
9,986 s for both. The run failed on 32 markers of one rule::

    main    deep     1        581    32       9986
    wells   deep     1        9      0        9986
    rule     metal1_pin_Offgrid 32
    MERGED DRC FAIL: 590 rules, 32 markers, 9986 s

Every marker lies in the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV``, the
bit-line driver, 16 in the copy that ``RM_IHPSG13_1P_256x64_c2_bm_bist``
brings into the engine and 16 in the one of ``RM_IHPSG13_1P_512x64_c2_bm_bist``
in the top's banks (``RM_IHPSG13_1P_BLDRV$1``). They are the four corners
of one Metal1 pin box, (0.001, 3.900) to (0.601, 4.500) um, in each of
four orientations. The box starts 1 nm off the 5 nm grid, and it is drawn
so in both SRAM GDS files of the kit as delivered. No marker lies in the
top cell, the engine's own cells or the standard cells, so no shape of
the project's layouts breaks a rule where the top meets an engine.

The cause lies in the kit's SRAM layout, which the project does not
change, so it cannot be fixed in the layout scripts. Sign-off checks the
kit's SRAMs as black boxes (``black boxes, not checked inside:
RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the
kit's)`` in the engine's DRC), and so has never seen it. The driver
(``b290f8e``) now sets apart a marker of exactly this rule in exactly this
cell, lists it with its reason in the summary, and counts every other
marker, inside the kit's cells too. Its new step ``judge`` read the same
two marker databases again and gave::

    main    deep     1        581    0        32   9986
    kit      metal1_pin_Offgrid RM_IHPSG13_1P_BLDRV 16
    kit      metal1_pin_Offgrid RM_IHPSG13_1P_BLDRV$1 16
    MERGED DRC PASS: 590 rules, 0 markers, 32 in the kit's cells, 9986 s

The whole check was not run again with the new driver, since the KLayout
runs are those above and take 2.8 hours. A copy of the main part's marker
database in which one of the kit's markers was given the rule M1.b failed
the judge step, ``M1.b: 1``, with status 1. The judge step ended with
status 2 and an error line on a folder without a summary, on a summary
without the wells part and on a missing marker database. A flat DRC of the chip will report
the box in each of the 256 bit-line drivers of each of the twelve 1P
SRAMs of this block, unless the kit's layout is corrected.

43.3 Damaged copy
=================

The damaged copy moves one Metal2 piece of the top, 0.20 x 1.04 um at
(1438.94, 571.94), 10.5 um east of the lower-left engine, into the engine to
(1408.465, 582.365). There it lies 0.10 um above the engine's own Metal2
wire from (1408.415, 581.975) to (1412.305, 582.265), against the 0.21 um
of M2.b, and touches no other Metal2. The command was::

    make check-merged-drc-bad MERGED_GDS=build/eddy_pic/final.gds MERGED_DRC_THREADS=1 MERGED_DRC_TIMEOUT=14400

With one thread the parts ran one after the other, the main rules in
9,958 s and the well rules in 1,120 s, and the run failed as it should::

    main    deep     1        581    34       9958
    wells   deep     1        9      0        1120
      M2.b: 2
      metal1_pin_Offgrid: 32
    MERGED DRC FAIL: 590 rules, 34 markers, 11078 s

Its last step, which looks for the marker, was run with the driver of
``b290f8e`` and stopped on the old summary's part rows, which have no
column for the kit's markers. The judge step wrote the summary again from
the same marker databases, and the last step then passed::

    MERGED DRC FAIL: 590 rules, 2 markers, 32 in the kit's cells, 11078 s
    MERGED DRC BAD PASS: the damaged copy fails with M2.b x1 at [1408.465, 582.365, 1408.665, 583.405]

The second M2.b marker is the same pair in the engine's own cell, in that
cell's coordinates. The 32 markers in the kit's SRAM cell are those of the
good run.

43.4 Failures of the check itself
=================================

On a test GDS of one engine cell holding a Metal2 wire 0.1 um from a top
Metal2 wire, the check ran all 590 rules in 12 s and failed with status 1
on two M2.b markers of that one pair, one in the top cell and one in the
wire's own cell in its own coordinates. Each way in which the check cannot run was seen to end
with status 2 and an error line, never as a pass or as the markers that the
damaged copy expects, as listed in the following table. These runs used
the same test GDS where a layout was needed, with the driver of
``4349b88``, before the kit's markers were set apart.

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
