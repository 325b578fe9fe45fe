==============================================
037 Slew limits and correlation with sign-off
==============================================

Both levels were laid out again on the RTL of release 1.0.1 with the slew
limits of release 1.1 (Eddy-PIC architecture, section 8.3: 0.5 ns on data
and 0.25 ns on clock paths, in every mode), the flow timing the slow corner on its own
extraction times 1.12 with the cells' Liberty that sign-off reads, and a
routed repair at both levels with a setup margin of 0.05 ns. Nothing in the
RTL changed. The layouts were built by ``make layouts THREADS=4`` at the
commits listed below, and each level was then timed by
``signoff run signoff/NAME.toml --only slack,electrical,clocks -j 4`` into
``build/so_eng_timing`` and ``build/so_top_timing``. The figures of release
1.0.1 are those of runs 033 and 035.

=========  ==========================================================
Commit     Change
=========  ==========================================================
484ed1d    ``set_max_transition`` in both SDCs, ``max_slew_ns = 0.5``
5b883de    scaled slow corner, sign-off's Liberty, engine ECO, clock tree
93ceda1    outlines derived from the routed cell area
4b0d243    routed repair holds data edges to 0.375 ns
fb2789c    clock-slew check, in ``make signoff``
0726649    correlation report states how much kinder the layout tool is
=========  ==========================================================

37.1 Sign-off slack
===================

The slack of sign-off's timing runs is listed in the following table, for
the worst of all modes and corners.

===========  ==============  ==============  ==============  ==============
Level        Setup, 1.0.1    Hold, 1.0.1     Setup, now      Hold, now
===========  ==============  ==============  ==============  ==============
Engine       +0.419          +0.090          +0.401          +0.093
Top          +0.232          +0.087          +0.288          +0.057
===========  ==============  ==============  ==============  ==============

The engine passes slack, electrical and clocks::

    PASS  electrical   28 of 28 items passed, 144 s
    PASS  slack        63 of 63 items passed, 144 s
    PASS  clocks       15 of 15 items passed, 325 s
    figures: period_ns=8.138 setup_slack_ns=0.40109 hold_slack_ns=0.092609

The top passes slack and clocks and fails electrical on data slews, at
every corner and in every mode::

    FAIL  electrical   19 of 28 items passed, 210 s
            fail slew/func/slow_1p08V_125C: 136 pins over; worst load_slew31463/A 0.8844 ns (at most 0.5), ...
            fail slew/func/typ_1p20V_25C: 57 pins over; ...
            fail slew/func/fast_1p32V_m40C: 25 pins over; worst u_bank.bank_data[160]$_DFF_PP0_/SCE 0.6428 ns ...
    PASS  slack        72 of 72 items passed, 211 s
    PASS  clocks       24 of 24 items passed, 449 s
    figures: period_ns=8.138 setup_slack_ns=0.28824 hold_slack_ns=0.057395

The top's setup slack is 0.056 ns better than in release 1.0.1 with its
routed repair's margin at 0.05 ns in place of 0.45 ns. Its hold slack is
0.030 ns lower and stays positive.

37.2 Slews
==========

Data slews were read by ``scripts/slew_report.sh`` on sign-off's
parasitics of these runs (``build/slew_report_036``, 14 sessions, 161 s).
They are listed in the following table beside those of run 033. A net's slew
is the worst of rise and fall at any of its pins, and the kinds of top nets
are those of run 033.

===========  ======  ==================  ===============  ===============  ============  ============
Level        Corner  Kind                Worst, 1.0.1 ns  Worst, now ns    > 0.5, 1.0.1  > 0.5, now
===========  ======  ==================  ===============  ===============  ============  ============
Engine       slow    inside the engine   1.631            0.485            901           0
Engine       fast    inside the engine   0.548            0.325            3             0
Top          slow    column crossings    2.002            0.884            1,472         108
Top          slow    bank buses          0.401            0.527            0             1
Top          slow    engine ports        1.392            0.349            711           0
Top          slow    other top nets      1.788            0.407            2,169         0
Top          fast    column crossings    1.096            0.643            374           25
Top          fast    bank buses          0.275            0.339            0             0
Top          fast    engine ports        0.561            0.174            9             0
Top          fast    other top nets      0.615            0.233            18            0
===========  ======  ==================  ===============  ===============  ============  ============

All but one of the top nets still over 0.5 ns at the slow corner run past a
bank stack or across the column, and the other is a bank bus at 0.527 ns.
The worst, ``net30549``, is 1,009 um tall and reads 0.171 ns on the flow's
own extraction. The two extractions give it the same capacitance (0.389 and
0.379 pF) but 831 and 2,774 ohm, so the routed repair, which works to
0.375 ns on the flow's extraction, does not see these nets. The engine's
first layout, repaired to the SDC's 0.5 ns, had four pins over in sign-off
(worst 0.548 ns, where the flow read 0.424 to 0.467 ns), which the repair
limit of 0.375 ns then removed.

Clock-pin slews at the slow corner on sign-off's parasitics, from
``scripts/clock_slew.sh`` (``build/clock_slew``), are listed in the
following table beside those of run 033.

===========  ========  ===============  ===============
Level        Pins      Worst, 1.0.1 ns  Worst, now ns
===========  ========  ===============  ===============
Engine       buffer    0.226            0.180
Engine       gate      0.240            0.117
Engine       register  0.086            0.148
Engine       SRAM      0.063            0.066
Top          buffer    0.395            0.307
Top          gate      0.217            0.111
Top          register  0.105            0.137
Top          bank      0.090            0.067
Top          engine    0.086            0.078
===========  ========  ===============  ===============

Register clock pins see slower edges than in release 1.0.1, since the
builder now aims at 0.18 ns where no clock limit was set before. Sign-off's
clocks check, which holds them at the typical corner, passes at both levels.
At the fast corner no clock pin is over 0.178 ns. The one pin over 0.25 ns is
the top's trunk buffer ``clkbuf_2_0_0_clk`` (0.307 ns at the slow corner, in
every mode), driven across the column by ``clkbuf_1_0_0_clk``, whose net the
two extractions read at 465 and 793 ohm.

37.3 Correlation
================

The layout tool's slack less sign-off's, on sign-off's 200 worst endpoints
of each level, is listed in the following table. A positive figure means
that the layout tool reads the endpoint kinder. The layout tool's view is
now the flow's final stage as it stands, with the slow corner on the scaled
extraction.

===========  ======  =====  ==============  ==============  ==============  ==============
Level        Corner  Check  Mean, 1.0.1     Most, 1.0.1     Mean, now       Most, now
===========  ======  =====  ==============  ==============  ==============  ==============
Engine       slow    setup  -0.060          +0.012          -0.024          +0.025
Engine       fast    setup  -0.109          +0.000          -0.027          -0.001
Engine       fast    hold   -0.010          +0.015          +0.008          +0.030
Top          slow    setup  +0.062          +0.506          -0.018          +0.101
Top          fast    setup  -0.085          -0.041          -0.008          +0.068
Top          fast    hold   -0.014          +0.001          +0.009          +0.050
===========  ======  =====  ==============  ==============  ==============  ==============

The report's own line for each level::

    kinder: eddy_engine slow_1p08V_125C setup +0.025 ns at u_despread.g1[29]$_DFF_PN0_/D
    kinder: eddy_pic slow_1p08V_125C setup +0.101 ns at u_core_reset.stage2$_DFF_PN0_/RESET_B

The engine meets the goal of 0.05 ns everywhere. At the top 13 endpoints of
the 200 are read more than 0.05 ns kinder, all of them recovery checks at
``RESET_B`` pins fed by the core reset tree across the column (sign-off
slack +0.56 to +0.62 ns, so none fails). With the data limits the
column crossings no longer carry the spread of run 033, and their worst
input slew on sign-off's paths is 0.350 ns. The steps of run 033 still hold
in sign: the open timer on the flow's own extraction reads the top 0.092 ns
kinder on average, the scale takes 0.093 ns back, and sign-off's own
extraction gives +0.018 ns.

37.4 Cells added by the limits
==============================

The cells of each final layout are counted by the name that the step gave
them in the following table. Slew repair buffers are those of the design
repair (``load_slew``).

===========  ==================  ============  ============
Level        Cells               Release       Now
                                 1.0.1
===========  ==================  ============  ============
Engine       slew repair         135           1,923
Engine       clock tree          1,670         1,816
Engine       timing repair       5,761         6,631
Engine       hold                1,115         1,002
Engine       all, without fill   46,931        49,855
Engine       area, um2           1,338,992     1,363,432
Engine       utilization         52.18%        53.14%
Top          slew repair         1,155         3,162
Top          clock tree          1,601         1,841
Top          timing repair       6,450         13,015
Top          hold                1,847         2,846
Top          all, without fill   51,636        61,478
===========  ==================  ============  ============

In the engine the limits cost 2,924 cells and 24,440 um2, 2.6% of its
standard cells. Global placement buffered against the data limit on its
first rough wires and added about 3,000 more, which the placed wires did not
need, so the engine's global placement now works to the cells' own limit.
The engine's utilization of 53.14% is over the target of 52 +/- 1% on this
outline. The floorplan note (section 5.4) derives the release 1.1 outline
from the routed area with the limits in place.

37.5 Clock tree
===============

The tree is built to 0.18 ns, against the SDC's 0.25 ns, because routing and
the slow scale raised the slews of the first tree, built to the SDC's limit,
by about a third over its placement estimates (0.27 to 0.28 ns at the top's
leaf buffers on the flow's own extraction). A first fix buffered every clock
net over 0.20 ns at its driver. On a trunk net of the engine that put an
``sg13g2_buf_8`` behind the tree's own driver, to drive five buffers across
700 x 835 um, and the slew there rose to 0.28 ns, so nets driven by the
tree's own cells are now left to the builder. The ``cfg_clk`` root delay
cells stand at the port and drove the root buffer 272 um away, which read
0.395 ns in release 1.0.1. They now get a buffer, and the root reads
0.055 ns.

37.6 Clock-slew check
=====================

``scripts/clock_slew.sh`` times each level's ``final.odb`` in the layout
tool, once for each of the 3 modes and 3 corners, with the libraries and
parasitics that sign-off's own timing run of that mode and corner named. It
read 13,013 clock pins of the engine and 11,347 of the top in each session
(12,721 and 10,865 on the released layouts), and took 13 s for both levels
with 4 sessions at a time. It was seen to fail in four ways, each with
exit 1:

- On the layouts and sign-off runs of release 1.0.1 (``CLOCK_SLEW_BUILD``
  and the two run folders named, ``build/clock_slew_release``), the
  ``cfg_clk`` root, in every mode::

      OVER eddy_pic     func     slow_1p08V_125C  buffer      0.395 clkbuf_0_cfg_clk/A (sg13g2_buf_16)
      OVER eddy_pic     func     slow_1p08V_125C  driver      0.395 cfg_clk_delay19150/X (sg13g2_dlygate4sd3_1)
      CLOCK SLEW FAIL: 6 clock pins over 0.25 ns

- On the present top (``build/clock_slew``), the trunk buffer of
  section 37.2::

      OVER eddy_pic     func     slow_1p08V_125C  buffer      0.307 clkbuf_2_0_0_clk/A (sg13g2_buf_8)
      CLOCK SLEW FAIL: 3 clock pins over 0.25 ns

  The same run through ``make own-checks OWN_CHECKS=scripts/clock_slew.sh``
  ended with ``make: *** [flow/flow.mk:352: own-checks] Error 1``, so
  ``make signoff`` fails there.
- With a limit of 0.05 ns on the engine (``make check-clock-slew-bad``),
  ``CLOCK SLEW FAIL: 75027 clock pins over 0.05 ns``, and the target passed.
- With the engine's slow parasitics cut to their first 20 MB for every
  session (``build/clock_slew_damaged``), each of the 9 sessions printed
  ``FAIL: parasitics not read from .../damaged_slow.spef`` with the timer's
  error, and the script ended ``CLOCK SLEW FAIL: some sessions did not read
  every clock pin``.

The engine passes, with every clock pin at most 0.180 ns.

37.7 Runtime
============

The time of each stage, from the times of its files, is listed in the
following table for ``make layouts THREADS=4`` on release 1.0.1 (a clean
copy of ``52bc68c`` in ``build/base_src``, which gave the released GDS files
``31cbe920`` and ``048fa9bd`` again) and on the present flow
(``build/make_after7.log``). Stages under a second are left out.

=================  ==============  ==============  ==============  ==============
Stage              Engine, 1.0.1   Engine, now     Top, 1.0.1      Top, now
=================  ==============  ==============  ==============  ==============
Synthesis          6 s             7 s             5 s             6 s
Global placement   4 s             6 s             6 s             8 s
Detailed place.    6 s             10 s            7 s             13 s
Clock tree         11 s            16 s            15 s            18 s
Test-mode hold     none            none            9 s             13 s
Global route       4 s             11 s            19 s            37 s
Detailed route     7 s             25 s            32 s            36 s
Routed ECO         none            19 s            26 s            39 s
GDS and views      9 s             10 s            12 s            14 s
Whole level        49 s            107 s           132 s           187 s
=================  ==============  ==============  ==============  ==============

The whole ``make layouts`` took 198 s before and 304 s now. The engine's
global route left 369 tracks of overflow (none in release 1.0.1), which
detailed routing cleared with no violation.

37.8 Attempts on the top that were taken back
=============================================

A third round on the top aimed at the data slews of section 37.2. The top's
extraction took the technology LEF's resistances, vias included, which read
1,821 to 2,011 ohm on the three worst nets against sign-off's 2,774 to 2,827;
design repair cut every wire at 400 um before routing; and the top's tree was
built to 0.15 ns. Sign-off's run of that layout (``build/so_top_timing_r3``)
was worse::

    fail slew/func/slow_1p08V_125C: 29 pins over; worst max_length44417/A 1.603 ns (at most 0.5), ...
    fail recovery/func/slow_1p08V_125C: -0.002228 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q
        to u_bank.bank_data[33]$_DFF_PP0_/RESET_B
    figures: period_ns=8.138 setup_slack_ns=-0.002228 hold_slack_ns=0.055034

The length repair put an ``sg13g2_buf_1`` in a bank channel to drive 439 um
across a bank, and the clock-slew check found 9 pins over, worst 0.381 ns at
``clkbuf_19_10__f_clk/A``. The round was taken back.

A fourth round kept the top's flow as committed and gave only the routed
repair's own extraction three times the wire resistance, from rules with the
resistance column scaled. The repair then saw 1,046 pins over its limit and
kept one round with 137 left. Sign-off's run of that layout
(``build/so_top_timing_r4``, stopped after slack and electrical) passed
slack and found 57 pins over at the slow corner, against 136, but a worse
worst pin::

    fail slew/func/slow_1p08V_125C: 57 pins over; worst _33950_/S 1.33 ns (at most 0.5), load_slew34618/A 1.329 ns ...

That round was taken back too. The top was then built again from the
committed flow, and its DEF and GDS were byte for byte those that
``build/so_top_timing`` had timed. The changes of both rounds are kept
outside the repository (``build/round3_top.patch``,
``build/round4_top.patch``).

37.9 Not done or unchecked
==========================

- The top fails sign-off's electrical check on 136 data pins at the slow
  corner, 57 at the typical and 25 at the fast, and the clock-slew check on
  one trunk buffer. The cause is the resistance of the long top nets, which
  the flow's extraction reads at a third of sign-off's. The closer
  resistance of section 37.8 was not enough. A routed repair on sign-off's
  own parasitics is the next step and was not tried.
- The engine routes at 53.14%, over the target band of 52 +/- 1%, so the
  utilization check of ``make signoff`` (``scripts/targets.py``) fails on
  this outline. The release 1.1 outline of the floorplan note, section 5.4,
  takes the growth in.
- The correlation goal of 0.05 ns holds in the engine and is missed at the
  top by the reset recovery checks of section 37.3.
- The three misses stand in ``signoff/pending`` with their figures, so
  sign-off's electrical group at the top reads OPEN, and the clock-slew
  check and the utilization check still fail ``make signoff``.
- Only the groups slack, electrical and clocks of sign-off were run. No
  whole sign-off run, ``make signoff``, hand-off views, flat timing, DRC,
  LVS, antenna, IR or bench run was made on these layouts.
- The routed repair reads hold at the fast corner on the scaled capacitance,
  since it extracts once for both corners. The final figures and sign-off
  read the fast corner unscaled, and hold stays positive at both levels.
- The runtimes come from one build each, on a machine that other work ran
  on too.

37.10 Via resistance in the flow's extraction
=============================================

The resistance gap of section 37.2 comes from the vias. Every stage of the
flow sources the platform's ``setRC.tcl`` with the constraints, and its
``set_layer_rc -via`` lines give Via1 to Via4 2 ohm a cut, TopVia1 0.4 and
TopVia2 0.22, a tenth of the technology LEF's 20, 4 and 2.2 ohm. The layout
tool writes these values into the technology layers of its database, and
extraction takes each cut's resistance from there. Every saved ``.odb``
kept the low values. Sign-off reads the layout from DEF and the LEF and
extracts with the LEF's values per cut. The rules file is the same in both
(byte for byte), it holds one model, so the corner index cannot differ, and
the capacitance scale and the corners' SPEF files do not touch resistance.

The layout of run 037 was extracted again in the layout tool, with the
flow's rules, in the ways listed in the following table, and compared with
sign-off's slow SPEF of that run. Capacitance is given before the slow scale
of 1.12. The ratio is sign-off's resistance over the extraction's, over the
nets above 50 ohm (median, with the 10th and 90th percentiles).

=====================================  ========  =========  =======  ======================
Extraction of run 037's layout         net30549  Resistors  C, pF    Ratio, all nets
=====================================  ========  =========  =======  ======================
Flow, from its ``final.odb``           831 ohm   19         0.348    3.12 (1.85 to 5.60)
Same, LEF's via resistance restored    2,753     65         0.348    1.004 (1.002 to 1.007)
From DEF and LEF alone                 2,753     65         0.348    1.004
Sign-off                               2,774     65         0.338    1
=====================================  ========  =========  =======  ======================

``net30549`` holds 1,832 um of wire (430 um of it on TopMetal1), which the
rules give 623 ohm, and 104 cuts on Via1 to Via4 and 14 on TopVia1. These
add 214 ohm at the values of ``setRC.tcl`` and 2,136 ohm at the LEF's, so
the long crossings, which climb between Metal3 and TopMetal1 every few tens
of microns, lost two thirds of their resistance. Wire segments and the
router's patches were read alike in both.

The flow now gives the via layers the LEF's resistance again after each
``setRC.tcl`` (``restore_cut_resistances`` in ``flow/common.tcl``, values
read from the technology LEF), at both levels and in the hand-off SPEF. The
top's routed repair then saw 1,168 pins at or over its aim of 0.375 ns,
buffered them in one round and ended at -0.408 ns setup, which sign-off
confirmed (``build/so_top_fix1``: setup -0.294 ns, 20 data pins over). Its
aim was raised to 0.45 ns and its rounds to six, because the flow now reads
the worst pins as sign-off does (1.44 ns at ``rebuffer36331/A`` in both).
The engine's settings are unchanged.

The sign-off figures of the top are listed in the following table. The
first column is the layout of run 037 (section 37.2), the second the layout
with the via fix alone, and the third the committed flow at ``ecf42c8``,
built by ``make layouts THREADS=6``.

=============================  ==============  ===============  ===============
Top, sign-off                  Run 037         Vias only        Vias and repair
=============================  ==============  ===============  ===============
Data pins over 0.5 ns, slow    136             20               0
Data pins over 0.5 ns, typ     57              8                0
Data pins over 0.5 ns, fast    25              1                0
Worst data slew, slow          0.884 ns        1.440 ns         under 0.5 ns
Setup slack                    +0.288 ns       -0.294 ns        +0.041 ns
Hold slack                     +0.057 ns       +0.079 ns        +0.079 ns
Clock pins over 0.25 ns        3               12               12
Cells, without fill            61,478          63,843           63,542
=============================  ==============  ===============  ===============

Sign-off's run of the committed top (``build/so_top``)::

    FAIL  electrical   28 of 29 items passed, 204 s
            fail pending/slew/*: nothing fails under the pending row eddy_pic:electrical:slew/*: remove the row
    PASS  slack        72 of 72 items passed, 205 s
    PASS  clocks       24 of 24 items passed, 486 s
    figures: period_ns=8.138 setup_slack_ns=0.040789 hold_slack_ns=0.079066

The row was taken out of ``signoff/pending``. The engine was laid out again
with the fix (45,121 cells, against 45,003 on the same commit without it)
and passes (``build/so_eng``)::

    PASS  electrical   28 of 28 items passed, 147 s
    PASS  slack        63 of 63 items passed, 148 s
    PASS  clocks       15 of 15 items passed, 388 s
    figures: period_ns=8.138 setup_slack_ns=0.55661 hold_slack_ns=0.071549

The clock-slew check of both levels on these two runs
(``build/clock_slew``) reads every clock pin of the engine at 0.161 ns or
less at the slow corner. At the top it reads the trunk
buffer ``clkbuf_2_0_0_clk/A`` at 0.123 ns at the slow corner, whose net now
runs 636 um for a span of 522 um (1,317 um in this branch's build before the
fix). It
fails on the tree of the residual update's window gate, in every mode::

    OVER eddy_pic     func     slow_1p08V_125C  buffer      0.352 clkbuf_3_1_0__01422_/A (sg13g2_buf_8)
    OVER eddy_pic     func     slow_1p08V_125C  buffer      0.321 clkbuf_3_0_0__01422_/A (sg13g2_buf_8)
    OVER eddy_pic     func     slow_1p08V_125C  driver      0.268 clkbuf_2_0_0__01422_/X (sg13g2_buf_8)
    CLOCK SLEW FAIL: 12 clock pins over 0.25 ns

Its net leaves a buffer in the channel between the fifth and sixth bank and
crosses both pairs of the north stack, a span of 930 um, on 2,160 um of wire
(1,015 um of it on Metal5), under the tree's rule of double spacing. The
flow reads these pins at 0.30 to 0.39 ns, about a tenth above sign-off. A
tree with that rule on its root nets alone (``-apply_ndr root_only``, in a
copy of the flow, ``build/x_c``) left this pin at 0.31 ns, the trunk at
0.29 ns and 27 data pins over 0.5 ns after the routed repair, and was taken
back without a sign-off run. The ``clock_slew`` row stays in
``signoff/pending`` with the new figure.

Not done or unchecked:

- The clock-slew check fails on the gated tree above. Sign-off's own clocks
  group, which holds clock pins at the typical corner, passes.
- The layout of this branch before the fix (``build/base``) was built but
  not signed off, so the first column of the table is the layout of run 037,
  built on 4 threads.
- Only the groups slack, electrical and clocks of sign-off were run, and the
  slew and correlation report of section 37.2 was not run again.
- The routed repair's extraction reads the capacitance 2.7% above sign-off's
  on the long crossings (0.348 against 0.338 pF on ``net30549``), which the
  ratio above does not show.
