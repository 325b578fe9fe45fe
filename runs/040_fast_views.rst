===================================
040 Fast-corner engine timing views
===================================

Sign-off times every corner on its extraction with a capacitance scale:
1.12 at the slow corner (max RC), 1.00 at the typical one and 0.88 at the
fast one (min RC). The flow wrote the engine's slow timing view on the
routed extraction times 1.12, as its stages time that corner, and the
typical and fast views on the unscaled extraction, which is right for the
typical corner only. The fast view, which the top's layout and sign-off
read, was thus timed on the nominal capacitance (run 039, section 39.12).

``flow/engine/abstract.tcl`` now times every corner's view on a copy of the
engine's ``final.spef`` whose ``*C_UNIT`` carries the corner's scale, and
writes the scale into the view's Liberty ``comment``. The layout stages and
``flow/common.tcl`` are unchanged. The hand-off models were already timed on
scaled SPEF files, and their RC note now gives the scale too. Every run below
was made in the working tree on copies of the release 1.1 layouts, whose GDS
files are byte for byte those of the release (md5 ``c5af21bc...`` and
``1454b722...``).

=========  ==========================================================
Commit     Change
=========  ==========================================================
fa1568f    engine views on the extraction with each corner's scale
9c9cc4e    ``scripts/view_arcs.py``, arcs of two views compared
bf75a0e    hand-off models' RC note gives the scale
296ebd9    ``scripts/slack_moves.py``, endpoints of two timing runs compared
=========  ==========================================================

40.1 The views
==============

``make abstract-engine``, at 4 threads, wrote the three views again from
the release 1.1 engine (``build/eddy_engine/abstract``). The slow and typical views equal
those of release 1.1 but for their comment. The fast view's arcs moved as
listed in the following table, from ``scripts/view_arcs.py`` at a slew of
0.1 ns and a load of 10 fF (``build/view_arcs``). The change is the new
view less the old one, over each arc kind's rise and fall tables, early
and late.

====================  ======  ===========  ===========  ===========
Arc                   Tables  Mean, ps     Least, ps    Most, ps
====================  ======  ===========  ===========  ===========
clock to output       884     -42.6        -79.8        -32.5
setup                 344     +3.0         -63.0        +32.6
hold                  344     -15.5        -36.1        +26.9
clock tree, max       2       -32.7        -35.9        -29.6
clock tree, min       2       -27.4        -28.2        -26.6
minimum period        2       -39.8        -39.8        -39.8
minimum pulse width   2       -7.8         -11.3        -4.3
====================  ======  ===========  ===========  ===========

The clock-to-output arcs that moved most are ``bank_req_valid`` (1.664 to
1.584 ns) and ``bank_req_addr[0]`` (1.636 to 1.558 ns). The engine's own
hand-off models, which scale every value in their SPEF files in place of the
unit, agree with the new views within 0.4 ps at all three corners.

40.2 What the top's layout reads
================================

``flow/flow.mk`` hashes the engine's views into the top's synthesis and
floorplan stages alone. ``make THREADS=8 layouts`` therefore synthesized the
top and ran its floorplan again, and both came out byte for byte. Make then
stopped, since every later stage hashes only the database before it, and
both GDS files stayed those of release 1.1.

The top's stages from the clock tree on read the engine's fast view as well,
for hold repair at both corners. A fresh clone runs them on the new view.
With their databases removed, ``make THREADS=8 layouts`` ran the clock tree
to the final stage in 3.4 minutes, and the top's GDS came out different
(md5 ``becb1a9f...``, 785,755 instances in place of 781,430;
``build/eddy_pic_newfast``). The same six stages run on copies of the
release databases with the release 1.1 views (at 4 threads,
``build/control``) gave every database byte for byte, so the difference
comes from the fast view alone. The repairs that changed are listed in the
following table, from each stage's log.

==============  ========================================  ============  ============
Stage           Repair                                    Release 1.1   New view
==============  ========================================  ============  ============
cts             setup repair, buffers removed, inserted   2,785, 2,603  2,783, 2,601
cts             hold buffers                              367           367
test_hold       hold endpoints, hold buffers              158, 87       152, 91
global_route    clock nets split                          1             0
global_route    design repair buffers                     1,234         1,420
global_route    setup repair buffers                      738           1,036
global_route    hold buffers                              491           461
detail_route    setup slack (ns)                          -0.026        -0.200
eco             hold buffers                              723           829
final           cells                                     59,741        60,178
final           setup, hold slack (ns)                    +0.098,       +0.076,
                                                          +0.088        +0.089
==============  ========================================  ============  ============

The first change is the clock-tree stage's setup repair, two buffers fewer.
The top's own paths then drift from stage to stage. At global route the
trunk net ``clknet_1_0_0_clk``, split in release 1.1 at 0.215 ns, stays
under the 0.20 ns aim and is not split. The relaid top was not signed off,
and the release 1.1 layouts were put back in ``build/eddy_pic`` for the
runs below.

40.3 Sign-off timing
====================

``signoff run signoff/eddy_pic.toml --only timing -j 4 --out
build/so_top_timing`` ran at ``9c9cc4e`` on the release 1.1 top with the new
views, in 8.0 minutes, and passed all eight groups::

    PASS  slack        72 of 72 items passed, 254 s
    PASS  corners      15 of 15 items passed, 254 s
    PASS  sdc          33 of 33 items passed, 476 s
    figures: period_ns=8.138 setup_slack_ns=0.14596 hold_slack_ns=0.040287 timed_endpoints=72411
    SIGNOFF PARTIAL eddy_pic (not signed off): 8 passed; not run: lock, design, ...

The slacks against those of run 039 are listed in the following table, the
worst of each check over the three modes.

=========================  ===============  ===============
Check, corner              Run 039          New views
=========================  ===============  ===============
Setup, slow                +0.146           +0.146
Hold, typical              +0.040           +0.040
Hold, fast                 +0.057           +0.057
Setup, fast                +3.051           +3.051
=========================  ===============  ===============

Only the fast corner moved. Its worst hold paths stay in the register
port, from ``cfg_wdata[29]`` in the functional mode and from
``u_cfg.hold_wdata[15]`` to ``u_cfg.reg_wdata[15]`` in the capture and
shift modes. ``scripts/slack_moves.py`` compared the endpoints that
sign-off lists in each run's ``sta.tsv``
(``build/view_arcs/slack_moves.txt``). The test modes moved as the
functional mode did, whose fast corner gave the following:

* hold from an engine output, 172 endpoints: -72.5 to -6.6 ps, the least
  0.337 ns (``u_cfg.core_rdata[15]`` from ``u_engine0/reg_rdata[15]``, 0.344
  before),
* hold into an engine input, 680 endpoints: -20.5 to +36.1 ps, the least
  0.257 ns (``u_engine1/bank_rsp_data[14]``, 0.241 before),
* setup from an engine output, 223 endpoints: +41.7 to +84.7 ps.

Every listed path at an engine pin keeps over 0.25 ns of hold at the fast
corner, so the top's hold does not get worse than run 039's.

40.4 Flat timing
================

``scripts/flat_timing.sh`` read sign-off's netlist and parasitics of the
top from ``build/so_top_timing`` and those of the engine from the release
1.1 clone, into ``build/flat_timing_040``, and passed in 27 s with func
setup +0.171 ns and hold +0.029 ns, those of run 039. Flat timing reads no
engine view, so the change cannot reach it. The worst hold stays inside each
engine, at the ring's SRAM (``u_ring.s3_dpos[5]`` to ``u_ring.u_sram_hi``).

40.5 Hand-off views
===================

``make handoff`` rebuilt the 24 files of both levels in 2.6 minutes, and
the read-back passed with model against flat within 8.5 ps. Every model's
timing tables equal those of release 1.1, and each header now reads, at the
fast corner::

    /* Note: Timed on the parasitics beside this file at the same corner, the flow extraction with capacitance times 0.88 (min RC). */

40.6 Open and not run
=====================

A fresh clone at ``fa1568f`` or later builds a top GDS other than release
1.1's, because the top's hold and setup repairs read the new fast view. An
existing build keeps the release layout, because only the top's synthesis
and floorplan hash the views. Whether the top is laid out again for a new
release, and whether the later stages should hash the views too, is left
open. The relaid top had no sign-off run, and the README's statement that
no commit after run 039 changes a layout input no longer holds.
