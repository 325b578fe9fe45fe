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
writes the scale into the view's Liberty ``comment``. The hand-off models
were already timed on scaled SPEF files, and their RC note now gives the
scale too. Sections 40.1 to 40.5 were run in the working tree on copies of
the release 1.1 layouts, whose GDS files are byte for byte those of the
release (md5 ``c5af21bc...`` and ``1454b722...``).

The new fast view would have moved the top's layout (section 40.2). The
release keeps its layouts, so the top's synthesis and layout now read a set
of engine views of their own, those that release 1.1 was closed against,
and sign-off reads the scaled set (section 40.6).

=========  ==========================================================
Commit     Change
=========  ==========================================================
fa1568f    engine views on the extraction with each corner's scale
9c9cc4e    ``scripts/view_arcs.py``, arcs of two views compared
bf75a0e    hand-off models' RC note gives the scale
296ebd9    ``scripts/slack_moves.py``, endpoints of two timing runs compared
1787e42    engine layout views beside sign-off's, fast at 1.00
4c76e6f    top synthesis and layout read the layout views, every top
           stage hashes the views it reads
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
runs below. It is kept as a trial for the next release that lays the top
out again (section 40.8).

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

40.6 Layout views
=================

The release keeps the layouts of release 1.1 byte for byte. Sign-off times
them with the scaled views and passes (section 40.3), so no result of the
release needs the top laid out again, while the relaid top would need a
sign-off and hand-off of its own. The engine's timing views are therefore
written in two sets. Sign-off's set stays in ``build/eddy_engine/abstract``
with the scales of section 40.1. The layout set goes to
``build/eddy_engine/abstract/layout`` with the scales that the release 1.1
top was closed against (1.12, 1.00 and 1.00), and the top's synthesis and
layout read it through ``ENGINE_VIEWS``. Sign-off, the hand-off and
``scripts/slew_report.tcl`` keep reading sign-off's set.

Each top stage now hashes the views that it reads, as listed in the
following table. A change of a layout view redoes the stages that read it,
and a change of sign-off's set reaches no layout.

==============================  ==========================================
Top stage                       Engine views hashed
==============================  ==========================================
synthesis, floorplan            LEF, slow, typical and fast layout views
scan_swap to detail_place       LEF, slow layout view
cts to final                    LEF, slow and fast layout views
==============================  ==========================================

``make abstract-engine THREADS=4 -o build/eddy_engine/final.odb`` wrote the
six views in 17 s. Sign-off's three are byte for byte those of section
40.1, and each layout view equals release 1.1's but for its comment, which
reads at the fast corner::

    comment : "fast_1p32V_m40C, routed extraction with capacitance times 1.00 (nominal RC) as release 1.1 closed the top, the view that the top's layout reads";

A run with an unknown view set stops with ``abstract.tcl: unknown view set
bogus``.

40.7 Fresh clone
================

``git clone`` of ``4c76e6f`` into
``/var/cache/eddy-pic/wt_fastview/fresh_4c76e6f``, with ``build`` a link to
an empty folder, ran ``make layouts`` at the pinned 8 threads. The first
run stopped after 5.4 minutes, when the machine's disk filled as the top's
detailed route wrote its database::

    [ERROR ODB-0172] cannot write the database: No space left on device (os error 28)

Build folders of the working tree were removed to make room, and
``make layouts`` went on from that stage and finished in 1.7 minutes. Both
GDS files are byte for byte those of release 1.1, as listed in the
following table, and so are the top's ``synth.v``, ``final.def`` and
``final.odb``.

===================  ==================  ==================
File                 Fresh clone         Release 1.1
===================  ==================  ==================
eddy_engine GDS      ``90a9d8352352``    ``90a9d8352352``
eddy_pic GDS         ``c145addc5816``    ``c145addc5816``
===================  ==================  ==================

The values are sha256 prefixes. The top's flow figures are those of
release 1.1 (setup +0.098 ns, hold +0.088 ns, 59,741 cells).

The hashes were then tried in the clone on the sum files of the top's
stages. With a comment line added to sign-off's fast view, no stage saw a
change. With the same line added to the layout's fast view, the sums of
synthesis, the floorplan and the stages from the clock tree to final
changed, and those from the scan swap to detailed placement did not. With
the view put back, ``make layouts`` rebuilt the final stage and the top's
GDS in 20 s, again ``c145addc5816``.

40.8 Open and not run
=====================

The relaid top of section 40.2 stays a trial (``build/eddy_pic_newfast``,
md5 ``becb1a9f...``, 60,178 cells, flow setup +0.076 ns and hold +0.089
ns). It had no sign-off run. A release that lays the top out again must
set the layout set's fast scale to sign-off's 0.88 in
``flow/engine/abstract.tcl``, after which the top's stages from the clock
tree on are redone.

``make signoff`` did not run on the fresh clone. Its timing ran at
``9c9cc4e`` (section 40.3), and the LEF and the three sign-off views of the
fresh clone have the sha256 sums that its ``report.json`` lists for its
inputs (``83be5395...`` fast, ``de9c2cf3...`` slow, ``d2ed53d7...``
typical). ``make handoff`` did not run after ``4c76e6f``,
whose only change there gives the top's hand-off flow the engine's hand-off
models through ``ENGINE_VIEWS``. To free disk space, the working tree's
``build/handoff``, its copy of the release 1.1 top (``build/eddy_pic``)
and the layout and parasitics of ``build/so_top_timing`` were removed. In
the working tree, the top's stage sums changed with the new hash lists, so
a ``make layouts`` there redoes the top's stages.
