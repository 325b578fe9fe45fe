=====================
039 Release 1.1
=====================

Release 1.1 changes the RTL, the constraints, the flow and both outlines of
release 1.0.1. Each engine gates its clocks in idle cycles behind a busy
flag and holds its waiting configuration sets, block-start code states and
pass-B block record in the state SRAM, and the chest shares the combine's
multiplier pipeline (run 036). The top gates its residual update,
covariance, solver and bank data registers on its pass state. Both levels
limit slew to 0.5 ns on data and 0.25 ns on clock paths, and the flow times
the slow corner on its extraction times 1.12 with the technology LEF's via
resistances (run 037). The engine outline is derived again for 52% of the
smaller cell area (run 038), and the die follows from it. Every run below
used 8 threads. Sign-off and the own scripts ran in a fresh clone of
``80bac6f`` (``build`` a link to an empty folder); the probes, the unit
report and the correlation report ran in the working tree on layouts whose
GDS files are byte for byte those of the clone.

39.1 Clean build and sign-off
=============================

``make signoff`` rebuilt both levels from the committed files, ran both
whole sign-off runs and the own scripts in 49.5 minutes, and ended with
exit 0::

    SIGNOFF PASS eddy_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN eddy_pic (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    scan flush summary: engine PASS, top PASS
    reset x-check good: PASS (2 s)
    FLAT TIMING PASS: eddy_pic
    CLOCK SLEW PASS: every clock pin at most 0.25 ns, build/clock_slew/summary.txt
    TARGETS PASS

The top's verdict is open on its mutant draw alone (section 39.5). The GDS
files have sha256 prefixes ``90a9d835`` for the engine and ``c145addc`` for
the top. Both die-area goals pass, at 2,465,116 um2 against 2,615,500 and
14,292,508 um2 against 15,151,300. The figures against those of release
1.0.1 (run 035) are listed in the following table.

=========================================  ===============  ===============  ===============  ===============
Figure                                     Engine, 1.0.1    Engine, 1.1      Top, 1.0.1       Top, 1.1
=========================================  ===============  ===============  ===============  ===============
Setup slack, slow (ns)                     +0.419           +0.617           +0.232           +0.146
Hold slack, fast (ns)                      +0.090           +0.029           +0.087           +0.040
Router violations, DRC markers             0, 0             0, 0             0, 0             0, 0
IR drop                                    0.035%           0.031%           0.063%           0.060%
Power, typical, workload (mW)              32.74            16.16            184.17           110.23
Utilization (sign-off's)                   52.2%            51.7%            83.6%            85.1%
Placed cells                               46,931           44,131           51,636           59,741
Cell area (um2)                            944,511          856,088          903,756          1,003,684
Flops                                      9,252            8,091            7,549            7,557
Die (um)                                   1,420.80 x       1,420.80 x       4,056.96 x       4,056.96 x
                                           1,840.86         1,735.02         3,734.64         3,522.96
Coverage, lines and branches               99.0%, 96.6%     99.1%, 97.7%     99.3%, 97.9%     99.3%, 98.4%
Mutants, all and control                   96.7%, 95%       96.7%, 85%       86.7%, 80%       76.7%, 65%
``FIGURE`` block, latency, spread          5324, 5, 0       5333, 5, 0       5324, 5, 0       5333, 5, 0
=========================================  ===============  ===============  ===============  ===============

The top's power includes its four engines at 16.16 mW each, as sign-off
adds them. The top's own cells grew by 8,105, most of them repair buffers
for the column crossings under the data slew limit (section 39.6).

39.2 Own scripts
================

All 12 engine chains and 57 top chains flushed on the routed netlists. The
four-state reset check ran 60,000 cycles with 0 errors. Flat timing of both
levels with their extracted parasitics passed in func, capture and shift at
both corners, with func setup +0.171 ns and hold +0.029 ns. The insertion
delay from the top's ``clk`` pin is listed in the following table, in ns,
against the limits of the specification, section 7.1.

======================  ===============  ===============  =======
Group                   Slow             Fast             Limit
======================  ===============  ===============  =======
clk pin to sinks        3.104 to 4.081   1.283 to 1.647   5.10
top trunk               1.423 to 1.611   0.574 to 0.647   1.80
top registers, banks    3.383 to 4.081   1.340 to 1.647   4.60
inside each engine      1.681 to 2.104   0.709 to 0.876   2.80
======================  ===============  ===============  =======

The engine's utilization is 51.74% (target 52% within one point), both
channels are 37.80 um, and the IR drop of both levels together is 0.091%
(engine 0.031%, top 0.060%), within the split of 1.5% and 1.2%.

39.3 Slews
==========

``scripts/clock_slew.sh`` read every clock-tree pin of both layouts in
every mode at every corner from sign-off's parasitics. The worst pin is the
top's ``clkbuf_2_2__f__01431_/A`` at 0.176 ns, slow corner, and no pin of
the engine is over 0.169 ns. ``scripts/slew_report.sh`` read the data slews
on the same parasitics (working tree, ``build/slew_report_11``), as listed
in the following table beside those of run 033.

===========  ======  ==================  ==============  ==============  ============  ============
Level        Corner  Kind                Worst, 1.0.1    Worst, 1.1      > 0.5, 1.0.1  > 0.5, 1.1
===========  ======  ==================  ==============  ==============  ============  ============
Engine       slow    inside the engine   1.631           0.368           901           0
Top          slow    column crossings    2.002           0.457           1,472         0
Top          slow    engine ports        1.392           0.344           711           0
Top          slow    other top nets      1.788           0.439           2,169         0
===========  ======  ==================  ==============  ==============  ============  ============

39.4 Correlation
================

The layout tool's slack less sign-off's, on sign-off's 200 worst endpoints
of each level, is listed in the following table. A positive figure means
that the layout tool reads the endpoint kinder.

===========  ======  =====  ==============  ==============
Level        Corner  Check  Mean            Most
===========  ======  =====  ==============  ==============
Engine       slow    setup  -0.029          +0.009
Engine       fast    hold   +0.014          +0.039
Top          slow    setup  -0.047          -0.005
Top          fast    hold   +0.003          +0.033
===========  ======  =====  ==============  ==============

No endpoint is read more than 0.039 ns kinder, within the goal of 0.05 ns,
against 0.506 ns in run 033. The routed repair kept a setup margin of
0.05 ns at both levels, in place of 0.45 ns.

39.5 The top's mutant draw
==========================

The top's seed-0 draw on the release RTL catches 23 of 30 mutants over all
modules and 13 of 20 in control logic, against bars of 26 and 14. The
engine's own draw, with the same bench, catches 29 of 30 and 17 of 20.
Nine of the top's 14 survivors lie in the engines' RTL, which the top's
bench simulates::

    survivor 3 (all): rtl/eng_seq.sv:406: u_engine2.u_cfg.pass_busy stuck at 1
    survivor 19 (all): rtl/eddy_engine.sv:194: '!desp_active && !comb_busy && !chest_active' stuck at 0 ...
    survivor 29 (all): rtl/eng_respread.sv:261: u_engine2.u_respread.setup stuck at 1 in 'setup || scanning' ...
    survivor 92 (control): rtl/eng_seq.sv:409: u_engine1.u_cfg.rst_n stuck at 0 in '!rst_n' ... control_enable
    survivor 97 (control): rtl/eng_respread.sv:264: '!rst_n' inverted in 'chip_issue || !rst_n' ...

These five hold a gate open or keep the busy flag set, so they change only
power. Survivors 27 and 108 (``x_sf`` and ``tag_first`` without a reset) and
31 (``bank_req_addr[2]`` inverted as stored) change a register only before
its first load, and 14 changes one bit of the estimate's rounded word. The
proof that would replace a power-only mutant runs for 20 CPU seconds and
does not finish on the whole top with four engines in it, and the bench is
locked, so no test can be added in this release. The other five survivors
(17, 90, 95, 104, 107) are those of release 1.0.1, with their reasons in the
design review, section 3.

A second draw kept the engine's modules out of the top's draw
(``[[mutants.keep]]``), since the engine's own run judges them. It drew
from the top's modules alone and caught 12 of 20 control mutants, among
them the top's own new gating (``u_bank.g_bank[6].u_gate.enable`` stuck at
1), so it was not kept. The top's draw stands in ``signoff/pending`` under
``eddy_pic:mutants``, and the top's verdict is open on it.

39.6 Area and power by unit
===========================

The unit report of run 034 was run again on the release layouts
(``scripts/unit_report.tcl`` and ``scripts/unit_report.py``, working tree,
``build/u11``, with the sign-off runs of the clone). The engine's rows are
listed in the following table beside those of run 034, which were made on
the shorter workload of release 1.0 (33.55 mW in all).

==============  ===============  ===============  ===============  ===============
Row             Cells, 1.0.1     Cells, 1.1       mW, 1.0.1        mW, 1.1
==============  ===============  ===============  ===============  ===============
u_seq           2,691            1,919            1.374            0.421
u_cfg           2,203            1,387            0.908            0.307
u_code          2,352            948              0.044            0.034
u_state         780              1,284            1.862            1.377
u_despread      8,493            8,355            4.286            2.974
u_combine       3,483            3,725            2.642            1.185
u_chest         2,778            1,285            1.581            0.077
u_weight        4,132            4,070            1.820            0.196
u_respread      4,601            4,633            1.811            1.065
u_ring          5,717            5,871            8.703            4.224
clock tree      1,670            1,728            7.510            3.135
repair buffers  6,686            8,019            0.991            1.149
scan            1,338            906              0.016            0.009
total           46,924           44,131           33.548           16.155
==============  ===============  ===============  ===============  ===============

One engine flop runs free, the busy flag, against 3,316. The engine has 118
clock gates against 62. The top's rows are listed in the following table.

==============  ===============  ===============  ===============  ===============
Row             Cells, 1.0.1     Cells, 1.1       mW, 1.0.1        mW, 1.1
==============  ===============  ===============  ===============  ===============
u_bank          3,953            4,030            17.305           14.590
u_xbar          1,682            1,624            4.315            3.275
u_resid         12,402           12,580           6.565            4.385
u_cov           3,890            3,971            1.832            1.411
u_solve         10,975           11,014           4.606            2.356
u_seq           573              538              0.590            0.477
u_cfg           763              742              0.734            0.249
u_smp           2,411            2,429            3.691            3.281
u_sym           347              362              0.369            0.363
engines         37               24               134.227          64.638
clock tree      1,605            1,697            10.401           6.580
repair buffers  9,829            17,562           4.406            8.474
==============  ===============  ===============  ===============  ===============

The top's free-running flops fell from 3,192 to 665, which are the crossbar,
the sample path, the symbol merge and the sequencer's flywheel. Its repair
buffers grew by 7,733 and draw 4.1 mW more, the cost of holding the column
crossings to 0.5 ns. The unit report first stopped on the new clock and
long-wire split buffers, which it had no row for; they were given the rows
of the clock tree and the repair buffers.

39.7 The top's last slews
=========================

With the technology LEF's via resistances (run 037, section 37.10) the
routed repair of the top mended every column crossing but two. Both ran
from the middle channel of the south bank stack to the crossbar channel,
453 um apart, and the router took them 1,434 and 1,441 um round banks 2
and 3. The repair's repeaters landed at the pins, and its rounds 5 to 7
were each undone. Sign-off read the two loads at 0.74 and 0.64 ns. Neither
more rounds nor rounds for any gain changed them.

The routed repair is now followed by a scripted stage in
``flow/top/eco.tcl``: each single-load net still over the repair's 0.45 ns
limit gets a buffer half-way along its wire, on the far side of the wire's
box where it goes round, and the two nets are routed again. The buffers
stood at x = 1,527 and 1,568 um, beside the west edge of the stack, and
sign-off's electrical group then passed at every corner in every mode. At
global route, each clock net with a load edge over the tree's aim of
0.20 ns gets a buffer beside those loads; on this layout that was the trunk
net ``clknet_1_0_0_clk`` at 0.215 ns.

39.8 Netlists, probes and hand-off
==================================

The bench ran on the routed netlists of both levels
(``scripts/netlist_bench.sh``) and passed the workload in 83 s with
``FIGURE`` 5333, 5 and 0. ``scripts/pass_end_stall.sh --netlist`` ran the
locked runs ``backpressure`` and ``symbol_drop`` on the same netlists with
the pass-end probe bound in, and passed. In every engine a symbol word was
held against a low ``sym_ready`` at the rise of ``ctl_done`` and through
163 to 8,916 idle cycles after it, and then handed over.

39.9 Hand-off views
===================

``make handoff`` in the clone at ``80bac6f`` built the 24 files of both
levels, and its read-back failed on model against flat, where release 1.0.1
was within 21 ps::

    slow_1p08V_125C   setup                  172    -100.1  sym_ready
    slow_1p08V_125C   clock-to-output min    123     -93.4  scan_out[50]
    model against flat: FAIL (6 faults)

The read-back timed its flat reference on the kit's cell Liberty (revision
0.1.4), while the flow has written every view on the platform's copy
(0.1.3) since run 037, because sign-off reads that one. The two revisions
differ in pin capacitance. Both ports' worst paths stay inside the top's
own cells (``u_sym.held[8]`` and the chain through ``u_resid``'s window
gate), and on the platform's Liberty the flat reference read the same
slacks as the model to 0.1 ps at ``sym_ready``. The read-back now reads the
platform's copy, and each model's header names the revision. With the clone
moved to ``d291453``, which changes no layout input, ``make handoff`` passed
with model against flat within 8.5 ps at both corners, and
``make check-handoff-bad`` failed each of the five damaged copies as it
should.

39.10 Release runs and CI
=========================

``signoff run signoff/eddy_pic.extra.toml --release`` ran in the clone at
``80bac6f`` in 27.7 minutes and ended ``SIGNOFF FAIL eddy_pic (not signed
off): 30 passed; failed: mutants``, since a release allows no open item.
``signoff run signoff/eddy_engine.extra.toml --release``, at ``d291453``,
ended ``SIGNOFF PASS eddy_engine: 30 passed`` in 15.2 minutes, with
``release: true`` in its report. Neither release run ran the kit's extra
rules, which sign-off leaves out of a release of over 10,000 cells, so the
extra rules were run on their own with ``--only drc`` (section 39.11).

``.ci/run`` ran in a fresh clone of ``da436ff`` with an empty home folder
and ``CI=true``, on 5 cores beside the sign-off runs, and ended with
``ci: 10 passed, 0 failed`` in 29.3 minutes. The top's sign-off step there
reads the open mutant draw from the pending list and passes.

Release 1.0.1 stays buildable: a clone checked out at ``v1.0.1``
(``52bc68c``) rebuilt both levels with ``make layouts`` in 3.5 minutes, and
both GDS files were byte for byte those of that release (``31cbe920`` and
``048fa9bd``).

39.11 Extra rules
=================

The kit's extra rules were run on the release GDS files in the clone with
``signoff run signoff/NAME.extra.toml --only drc``. Both passed the deck's
862 rules, the engine in 19.2 minutes and the top in 30.4 minutes::

    PASS  drc          3 of 3 items passed, 1150 s     (eddy_engine)
    PASS  drc          3 of 3 items passed, 1824 s     (eddy_pic)
            note: black boxes, not checked inside: eddy_engine (passed in .../signoff/eddy_engine/report.json)
            note: density was not checked

39.12 Not run
=============

The gate checkers, the strobe probe and the state probe ran on the RTL
only (verification plan, section 4). No density check or metal fill was
run, and the merged GDS was not checked flat. The engine's timing views at
the fast corner are written on its unscaled extraction, while sign-off's
fast corner takes the capacitance times 0.88; this was seen and not
followed up.
