==========================================
033 Slews and correlation with sign-off
==========================================

The slews of both released layouts (engine GDS ``31cbe920``, top GDS
``048fa9bd``) were measured with sign-off's parasitics, and the layout
tool's slack was compared with sign-off's on the worst endpoints of each
level, in the func mode at the slow and fast corners. The aim is to replace
the top's routed-repair setup margin of 0.45 ns (record "Top die at F = 8",
section 25.2) by slew limits and a correlation factor on the layout tool's
slow RC. Nothing in the flow, the constraints or the RTL was changed.

Every figure below comes from one run of ``scripts/slew_report.sh`` with
``SLEW_OUT=build/h103/slew_report`` (24 timing sessions, three at a time,
252 s). Its tables are in ``summary.txt`` of that folder, and each session's
log is under ``logs/``.

33.1 Views
==========

Each session reads one level in one view, as listed in the following table.
Sign-off's view takes the libraries, database and parasitics named by
sign-off's own timing script of the released runs
(``build/signoff/eddy_engine`` and ``build/signoff/eddy_pic.extra``) and
reads them in its order, with the parasitics read before and after the SDC.
The layout tool's view is the final stage as the flow's final report read
it: both corners in one session, the kit's libraries, its own extraction
unscaled at both corners, and ``SDC_SCAN_FREE`` set as in every layout
stage.

================  ============  =====================  ========================================
View              Timer         Database               Parasitics
================  ============  =====================  ========================================
``signoff``       open timer    sign-off's export      sign-off's, ``*C_UNIT`` 1.12 slow, 0.88
                                                       fast
``layout``        layout tool   ``final.odb``          ``final.spef``, 1.0 at both corners
``layout_rc``     open timer    sign-off's export      ``final.spef`` as is
``layout_rc112``  open timer    sign-off's export      ``final.spef``, capacitance times 1.12
``layout_xF``     layout tool   ``final.odb``          ``final.spef``, capacitance times F
                                                       (``1.12r2``: resistance times 2 too)
================  ============  =====================  ========================================

The scaled files are copies of ``final.spef`` with only the header's units
changed, which is how sign-off scales its own slow file. Both views
reproduce their own reports exactly, which the session logs show::

    signoff: eddy_pic     signoff  slow_1p08V_125C  setup    0.232 hold    0.324
    signoff: eddy_pic     signoff  fast_1p32V_m40C  setup    3.092 hold    0.087
    layout: eddy_pic     layout   slow_1p08V_125C  setup    0.474 hold    0.301
    layout: eddy_pic     layout   fast_1p32V_m40C  setup    2.917 hold    0.080
    signoff: eddy_engine  signoff  slow_1p08V_125C  setup    0.419 hold    0.244
    layout: eddy_engine  layout   slow_1p08V_125C  setup    0.431 hold    0.218

These are sign-off's +0.232 and +0.419 ns and the final stage's figures
(``wns_slow=0.474``, ``hold_fast=0.080``, engine ``wns=0.431``). Sign-off's
parasitics leave 6 drivers of the engine and 12 of the top without
parasitics, and the layout tool's file the same 12 at the top.

33.2 Data slews
===============

A net's slew is the worst of rise and fall at any of its pins, at the
slow or fast corner with sign-off's parasitics. The kinds of top nets are
set by geometry and connection, as listed in the following table. A net
may belong to more than one kind.

===================  ========================================================================
Kind                 Top nets that
===================  ========================================================================
Column crossings     run at least one bank's height (191.34 um) of wire in the four strips
                     beside the bank stacks (x = 1,428.48 to 1,636.74 and 2,421.22 to
                     2,628.48 um, at the stacks' heights), or are routed across the column
                     from west of the stacks to east of them
Bank buses           touch a data, address or control pin of a sample bank
Engine ports         touch a pin of an engine, other than ``clk``
Other top nets       belong to none of the above
===================  ========================================================================

The wire in the strips is summed over the routed segments of each net,
decoded from sign-off's database. The slews are listed in the following
table.

===========  ======  ==================  ======  =========  =========  =========  =========
Level        Corner  Kind                Nets    Worst, ns  > 0.5 ns   > 0.75 ns  > 1.0 ns
===========  ======  ==================  ======  =========  =========  =========  =========
Engine       slow    inside the engine   45,563  1.631      901        255        58
Engine       fast    inside the engine   45,563  0.548      3          0          0
Top          slow    column crossings    2,112   2.002      1,472      1,188      821
Top          slow    bank buses          2,776   0.401      0          0          0
Top          slow    engine ports        1,480   1.392      711        321        53
Top          slow    other top nets      43,692  1.788      2,169      887        289
Top          fast    column crossings    2,112   1.096      374        47         4
Top          fast    bank buses          2,776   0.275      0          0          0
Top          fast    engine ports        1,480   0.561      9          0          0
Top          fast    other top nets      43,692  0.615      18         0          0
===========  ======  ==================  ======  =========  =========  =========  =========

The slowest top nets are the bank data registers' outputs and single
``sg13g2_a22oi_1`` and ``sg13g2_buf_1`` drivers that run from the bank
channels past a bank stack to the crossbar channel (``net15257``,
2.002 ns, 430 um in a strip). The slowest of the other top nets,
``net2406`` (1.788 ns), runs 1.26 mm along the east channel between the
engines. Inside the engine the slowest nets are ``sg13g2_a22oi_1`` outputs
of about 350 um near the state SRAM (``_00934_``, 1.631 ns). The worst
data slew is below the cells' Liberty limit of 2.5074 ns at the slow
corner. The bank buses stay under 0.401 ns, against the 0.595 ns that
sign-off's own slew report of the top's release run gives as the banks'
limit at their address pins.

33.3 Clock-tree slews
=====================

Every input pin on a clock net was read: buffers and inverters (with the
delay cells of the ``cfg_clk`` root), other gates (the clock gates), flop
clock pins, SRAM clock pins and the engines' ``clk`` pins. The slow-corner
figures are listed in the following table.

===========  ======  =====  =========  ========  =========  ===========  ==========
Level        Pins    Count  Median,    95%, ns   Worst, ns  > 0.15 ns    Worst of
                            ns                                           its limit
===========  ======  =====  =========  ========  =========  ===========  ==========
Engine       buffer  1,670  0.080      0.180     0.226      178          9%
Engine       gate    62     0.098      0.171     0.240      6            10%
Engine       flop    9,252  0.072      0.080     0.086      0            3%
Engine       SRAM    5      0.062      0.063     0.063      0            11%
Top          buffer  1,605  0.073      0.137     0.395      55           16%
Top          gate    47     0.086      0.170     0.217      5            9%
Top          flop    7,549  0.064      0.085     0.105      0            4%
Top          bank    8      0.065      0.090     0.090      0            15%
Top          engine  4      0.086      0.086     0.086      0            3%
===========  ======  =====  =========  ========  =========  ===========  ==========

No clock pin is over its Liberty limit. Every flop, SRAM, bank and engine
clock pin is under 0.15 ns at the slow corner, and every clock pin of both
levels is under 0.15 ns at the fast corner (worst 0.146 ns). At the slow
corner 184 engine pins and 60 top pins are over 0.15 ns, all of them inputs
of tree buffers and clock gates. The worst, 0.395 ns, is the input of the
``cfg_clk`` root buffer (``clkbuf_0_cfg_clk``), driven by the last
``sg13g2_dlygate4sd3_1`` of the root delay chain.

33.4 Slack spread
=================

The 200 endpoints of least setup slack in sign-off's view were taken at
each level, with the worst path of each endpoint in both views. The spread
is the layout tool's slack less sign-off's, so a positive figure means the
layout tool reads the endpoint kinder. It is listed in the following table.

===========  ======  =====  =======  =========  =========  ======  ======  ======
Level        Corner  Check  Matched  Sign-off   Layout     Mean    Least   Most
                                     worst      worst
===========  ======  =====  =======  =========  =========  ======  ======  ======
Engine       slow    setup  200      +0.419     +0.431     -0.060  -0.335  +0.012
Engine       fast    setup  200      +2.728     +2.665     -0.109  -0.147  +0.000
Engine       fast    hold   200      +0.090     +0.078     -0.010  -0.024  +0.015
Top          slow    setup  200      +0.233     +0.474     +0.062  -0.075  +0.506
Top          fast    setup  183      +3.092     +2.917     -0.085  -0.206  -0.041
Top          fast    hold   196      +0.087     +0.080     -0.014  -0.031  +0.001
===========  ======  =====  =======  =========  =========  ======  ======  ======

Setup at the slow corner is where the views part. At the top the layout
tool reads 107 of the 200 endpoints kinder, by up to 0.506 ns. The kinder
ones are the read-data registers of the register port, the family of the
miss in the record "Top die at F = 8". For example,
``u_cfg.core_rdata[18]`` from ``u_cfg.core_state[0]`` reads +1.050 ns in
the layout tool and +0.544 ns in sign-off, and
``u_cfg.core_rdata[5]`` from ``u_cfg.hold_addr[8]`` +1.038 and +0.564 ns.
Inside the engine the layout tool is the harsher, by up to 0.335 ns
(``u_chest.zc[40]``, +0.773 against +1.108 ns). Hold at the fast corner
agrees within 0.031 ns at both levels. The spread of setup at the slow
corner by kind of path is listed in the following table. A top path is
counted as a column crossing if any of its nets is one, and otherwise by
the first of engine ports and bank buses that it touches.

===========  ==================  =========  ======  ======  ======
Level        Kind                Endpoints  Mean    Least   Most
===========  ==================  =========  ======  ======  ======
Engine       SRAM pins           128        -0.006  -0.010  +0.012
Engine       engine ports        4          -0.033  -0.055  -0.010
Engine       inside the engine   68         -0.164  -0.335  -0.032
Top          column crossings    94         +0.129  -0.031  +0.506
Top          engine ports        7          +0.241  +0.109  +0.303
Top          bank buses          74         -0.011  -0.030  +0.008
Top          other top paths     25         -0.020  -0.075  +0.099
===========  ==================  =========  ======  ======  ======

The spread grows with the worst input slew on sign-off's path, as the
following table shows for the top. The last three columns are the layout
tool on its own extraction with the capacitance times 1.12 (section 33.6).

==============  =========  ======  ======  ==========  ==========
Worst slew      Endpoints  Mean    Most    Mean x1.12  Most x1.12
==============  =========  ======  ======  ==========  ==========
up to 0.5 ns    107        -0.008  +0.197  -0.074      +0.011
0.5 to 0.75 ns  18         +0.108  +0.289  -0.169      +0.014
0.75 to 1.0 ns  17         +0.118  +0.342  -0.189      +0.032
1.0 to 1.25 ns  3          +0.208  +0.245  -0.101      -0.024
over 1.25 ns    55         +0.159  +0.506  -0.233      -0.015
==============  =========  ======  ======  ==========  ==========

33.5 Causes
===========

The spread was split into three steps by timing the same endpoints in two
views between the layout tool's and sign-off's: the open timer on the
layout tool's own extraction, and then on that extraction with the
capacitance times 1.12. The change of slack at each step is listed in the
following table, for setup at the slow corner.

================================  ===============  ======  ======  ======
Step                              Paths            Mean    Least   Most
================================  ===============  ======  ======  ======
Open timer on the same RC         engine, all      +0.107  +0.006  +0.363
                                  engine, inside   +0.287  +0.229  +0.363
                                  top, all         +0.109  +0.013  +0.256
                                  top, crossings   +0.167  +0.024  +0.244
Capacitance times 1.12            engine, all      -0.071  -0.265  -0.001
                                  engine, inside   -0.194  -0.265  -0.082
                                  top, all         -0.201  -0.551  +0.008
                                  top, crossings   -0.348  -0.551  -0.151
Sign-off's own extraction         engine, all      +0.024  -0.014  +0.107
                                  top, all         +0.030  -0.071  +0.166
                                  top, crossings   +0.052  -0.071  +0.166
================================  ===============  ======  ======  ======

The three steps add up to the spread of section 33.4 with its sign
turned (top mean +0.109 - 0.201 + 0.030 = -0.062 ns).

**RC scaling.** The flow's final report, like every routed stage, times
the slow corner with the extraction as it is, while sign-off's slow file is
its own extraction times 1.12. This is the largest step, 0.20 ns on the
top's worst paths on average and 0.55 ns at most, and it is largest on the
column crossings. The two extractions agree on long nets and part on short
ones, as the following table of sign-off's slow file over the layout tool's
file shows, on the same nets.

===========  =================  ======  ===========  ===========
Level        Nets               Count   C, median    R, median
===========  =================  ======  ===========  ===========
Engine       1 to 10 fF         27,586  1.032        6.087
Engine       10 to 50 fF        9,354   1.083        4.455
Engine       over 50 fF         1,055   1.121        1.998
Top          1 to 10 fF         26,742  1.044        6.094
Top          10 to 50 fF        11,369  1.098        4.247
Top          over 50 fF         4,921   1.121        2.034
Top          on worst paths     665     1.078        4.671
===========  =================  ======  ===========  ===========

On nets over 50 fF the ratio of capacitance is the scale factor of 1.12
alone, so the two extractions give the same capacitance there. Sign-off's
resistance is twice the layout tool's on long nets and four to six times
on short ones. Its extraction sets 20 ohm on each of Via1 to Via4, which
likely weighs most on short nets, where vias make up more of the route.
The resistance moves slack little against the capacitance (the last step,
+0.030 ns on average), likely because a larger resistance also shields the
driver from its load. The engine-port paths owe their spread almost wholly
to the scaling (-0.267 ns on average, against +0.037 ns from the timer),
since the top's wires to the engine pins are long.

**Slew.** On the paths that pass the same pins in both views (171 engine,
146 top), the input slews agree, with a median ratio of sign-off's to the
layout tool's of 0.946 in the engine and 1.000 at the top. The worst slew
on the top's paths is 1.665 ns in sign-off and 1.492 ns in the layout
tool. A slow slew magnifies the scaled capacitance, so the paths over
0.5 ns carry the spread of section 33.4.

**Coupling.** Both files hold coupling capacitances, and each net's total
in ``*D_NET`` is its ground and coupling capacitance together. At the top
the layout tool's file holds 464.8 pF to ground and 513.0 pF of coupling,
and sign-off's 759.6 and 318.4 pF. Sign-off's extraction grounds couplings
under 0.1 fF, so its share is lower (29.5% against 52.5%). Neither view
counts coupling as such. Both timers ground every coupling at a factor of 1
by default when they read a file, and neither sign-off's timing script nor
the flow's final stage keeps couplings or sets another factor. Coupling
therefore acts only through each net's total capacitance, which the table
above compares.

**Timer and libraries.** The open timer reads the layout tool's own
extraction 0.11 ns kinder on average than the layout tool does, and
0.29 ns kinder inside the engine. This step holds the delay calculation of
the two timers, the cell libraries (sign-off reads the platform's copy,
revision 0.1.3, and the flow the kit's, revision 0.1.4, which differ in
pin capacitances among other things) and the order of reading. It was not
split further. In the engine it outweighs the scaling, so the layout tool
is the harsher there. The engine's clock latency also reads 0.14 ns longer
in sign-off at both launch and capture, which cancels.

33.6 Correlation factor
=======================

The layout tool was run on its own extraction with the capacitance scaled
by each factor, with the results of the following table against sign-off
on the same 200 endpoints, of which the table holds a selection.
"Kinder" counts the endpoints that the layout tool reads kinder than
sign-off.

===========  ======  ============  ======  ======  ======  ======
Level        Factor  Layout worst  Mean    Least   Most    Kinder
===========  ======  ============  ======  ======  ======  ======
Engine       1.00    +0.431        -0.060  -0.335  +0.012  2
Engine       1.08    +0.417        -0.107  -0.398  -0.003  0
Engine       1.12    +0.410        -0.130  -0.446  -0.005  0
Engine       1.12r2  +0.380        -0.138  -0.447  -0.005  0
Top          1.00    +0.474        +0.062  -0.075  +0.506  107
Top          1.04    +0.366        -0.002  -0.141  +0.333  63
Top          1.08    +0.188        -0.069  -0.210  +0.159  29
Top          1.10    +0.098        -0.103  -0.259  +0.076  28
Top          1.12    +0.009        -0.136  -0.312  +0.032  22
Top          1.12r2  -0.093        -0.163  -0.446  -0.000  0
===========  ======  ============  ======  ======  ======  ======

At 1.12 the layout tool reads the top at most 0.032 ns kinder than
sign-off, and the engine never kinder. What remains is the resistance.
With it doubled as well no endpoint reads kinder, at a further 0.03 ns of
pessimism on average.

33.7 Checks and gaps
====================

Each script was seen to fail on a bad input, with a ``FAIL`` line and
exit 1:

- ``scripts/slew_report.tcl`` in the layout tool, with ``SLEW_SPEF``
  naming a missing file, printed ``FAIL: missing or empty input``.
- The same with ``SLEW_SLACK_MAX=-1``, which leaves the report empty,
  printed ``FAIL: no paths in the setup report``.
- The same in the open timer, with ``SLEW_SIGNOFF_RUN`` naming a missing
  run, printed ``FAIL: missing or empty input`` for its ``sta.tcl``.
- ``scripts/slew_report.sh``, with ``SLEW_BUILD`` naming an empty folder,
  printed ``FAIL: missing or empty input`` for the engine's ``final.spef``.
- ``scripts/slew_summary.py``, on a ``nets.tsv`` with a header alone,
  printed ``FAIL: no rows in`` that file.

The following were not run. The typical corner and the capture and shift
modes were not measured, nor hold at the slow corner. Each endpoint was
compared on its worst path only. At the fast corner 17 setup and 4 hold
endpoints of sign-off's 200 were not among the layout tool's 1,500 worst
of each path group, and were left out. The top was timed with the engines
as their Liberty models, as sign-off times it, so no slew was measured
across the boundary flat. The timer step of section 33.5 was not split into
delay calculation, libraries and reading order. The Liberty limits were
read from the libraries that sign-off names, and sign-off's own slew check
remains the judge of them. No limit or factor was tried in a layout.

33.8 Proposed limits and correlation
====================================

The figures proposed for the next layout, at the slow corner, are listed in
the following table.

==============================  ============================  ==========================================
Item                            Value                         Basis
==============================  ============================  ==========================================
Data slew                       ``set_max_transition``        Below 0.5 ns the top's spread is -0.008 ns
                                ``-data_path 0.5``            on average (107 endpoints), above it
                                                              +0.11 to +0.21 ns, up to +0.506 ns
                                                              (section 33.4). Today 901 engine nets,
                                                              1,472 crossings, 711 engine-port nets and
                                                              2,169 other top nets exceed it.
Clock slew                      ``set_max_transition``        Every flop, SRAM, bank and engine clock
                                ``-clock_path 0.25``          pin is at most 0.105 ns, and every clock
                                                              pin but one at most 0.240 ns (section
                                                              33.3). The one, 0.395 ns at the
                                                              ``cfg_clk`` root buffer, would need a
                                                              buffer after the root delay chain.
Capacitance, layout tool's      times 1.12                    Sign-off's slow scale, and the two
slow RC to sign-off's                                         extractions agree on nets over 50 fF
                                                              (ratio 1.121). At 1.12 the layout tool
                                                              reads the top at most 0.032 ns kinder
                                                              and the engine never (section 33.6).
Routed repair setup margin      0.05 ns, in place of 0.45     Covers the 0.032 ns left at 1.12, which
                                                              comes from sign-off's larger resistance.
==============================  ============================  ==========================================

The correlation factor alone over-reads slow paths. At 1.12 the top's
paths over 1.25 ns are 0.233 ns harsher on average than in sign-off,
against 0.074 ns below 0.5 ns. The data limit keeps the repair from paying
that on the column crossings. The layout tool cannot scale its own
extraction ("Implementation tools", section 3), so the factor must reach it
as a scaled SPEF file, as in section 33.1, wherever the routed layout is
timed. The same file could double the resistance as well (factor
``1.12r2``), which removes the margin at a further 0.03 ns of pessimism on
average.

Both limits apply to every clock of both levels (``[all_clocks]``). Hold
needs no factor, because at the fast corner the two views agree within
0.031 ns on the 200 worst endpoints of each level, inside the repair's hold
margin of 0.05 ns.
