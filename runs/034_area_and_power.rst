===============================
034 Area and power by unit
===============================

The released layouts of release 1.0 were broken down by unit: cells, flops
and area from the routed databases, power from the per-instance table of the
sign-off run at the typical corner, and the engines' clock gates and SRAM
enables from a workload run with a probe bound in. Nothing in the RTL, bench,
flow or layouts was changed. Every figure below was made by the commands of
section 34.1, into ``build/h104``.

34.1 Runs
=========

The layout tool read each final database through the timing hook and wrote
every instance, its master, area and connections (``scripts/unit_report.tcl``,
under a second a level). The summary (``scripts/unit_report.py``) joined
them with the sign-off runs of the same layouts, ``build/signoff/eddy_engine``
and ``build/signoff/eddy_pic.extra``: their ``power/instances.tsv``,
the register and clock groups in ``power/clocks.log``, ``report.json`` and
``activity/activity.tcl``. The top's database has the 231,129 instances of
the ``eddy_pic.extra`` run, which is therefore the top's run on this layout.
The probe (``scripts/idle_probe.sh``) built the RTL and bench in Verilator
with ``scripts/idle_probe.sv`` bound in and ran ``+test=workload`` in about
two minutes. It passed with the release's figures::

    FIGURE block_cycles 5324
    PROBE window periods 4 busy 21300 idle 11468
    PROBE run cycles 88823 idle 41870

The commands were::

    UNIT_ODB=build/eddy_engine/final.odb UNIT_OUT=build/h104/units/eddy_engine tools/timer.sh scripts/unit_report.tcl
    UNIT_ODB=build/eddy_pic/final.odb UNIT_OUT=build/h104/units/eddy_pic tools/timer.sh scripts/unit_report.tcl
    scripts/idle_probe.sh build/h104/idle
    scripts/unit_report.py --level engine --layout build/h104/units/eddy_engine \
        --signoff build/signoff/eddy_engine --probe build/h104/idle/workload.log --out build/h104/units/tables
    scripts/unit_report.py --level top --layout build/h104/units/eddy_pic \
        --signoff build/signoff/eddy_pic.extra --engine-signoff build/signoff/eddy_engine \
        --probe build/h104/idle/workload.log --out build/h104/units/tables

Only flops and clock gates keep their unit's prefix in the routed netlists.
Every other synthesized cell (``_NNNN_``) and every cell the layout tool
restructured (``remap*``) is given the unit of the nearest register, clock
gate or SRAM that its output reaches, searched backwards from all of them at
once. Cells that reach only the block's ports are then given the unit of the
register that feeds them. Clock buffers, repair buffers (``rebuffer``,
``hold``, ``fanout``, ``load_slew``, ``max_cap``, ``input``, ``output`` and
the like) and fill keep rows of their own. A repair buffer whose every load
is a scan data or scan enable pin is counted as scan. The SRAM tie cells
carry their unit's prefix and stay in it.

Each script was seen to fail once on a bad input, with exit 1:

=========================================  ==============================================================
Input                                      Line printed
=========================================  ==============================================================
database that does not exist               ``FAIL unit report: cannot read .../none.odb``
``UNIT_ODB`` unset                         ``FAIL unit report: UNIT_ODB is not set``
sign-off folder without a power table      ``FAIL unit report: missing .../power/instances.tsv``
pin table with one line cut short          ``FAIL unit report: .../pins.tsv:5000: unparsed line: ...``
probe log with a count of ``?``            ``FAIL unit report: .../probe.log:101: unparsed number '?'``
``PDK_ROOT`` without the SRAM models       ``FAIL idle probe: missing .../sg13g2_sram/verilog``
=========================================  ==============================================================

34.2 Cells, flops and area
==========================

The engine's rows are listed in the following table. "Free-running" counts
the flops whose clock pin toggles at the full rate in the workload's activity,
that is flops behind no clock gate. Area includes the unit's SRAMs
(two in ``u_ring`` of 301,300 um2 together, one in ``u_state`` of 93,181 um2).

==============  =======  =====  ============  =====  ======  =========
Row             Cells    Flops  Free-running  Gates  SRAMs   Area um2
==============  =======  =====  ============  =====  ======  =========
u_seq             2,691    913           271      1       0     74,135
u_cfg             2,203    879           167     17       0     67,748
u_code            2,352    600             0     10       0     54,131
u_state             780    142           142      0       1    107,908
u_despread        8,493  2,666           207      4       0    226,560
u_combine         3,483    586           490      2       0     64,028
u_chest           2,778    277           277      0       0     41,586
u_weight          4,132    640           384     16       0     74,311
u_respread        4,601    777           246      3       0     88,499
u_ring            5,717  1,772         1,132      9       2    449,843
clock tree        1,670      0             0      0       0     29,056
repair buffers    6,686      0             0      0       0     49,860
scan              1,338      0             0      0       0     11,289
fill            105,167      0             0      0       0  1,169,579
total           152,091  9,252         3,316     62       3  2,508,533
==============  =======  =====  ============  =====  ======  =========

Without fill there are 46,924 cells of 944,473 um2. Sign-off's 46,931 placed
cells and 944,511 um2 also count the seven antenna diodes, which this table
puts under fill with 105,153 fill cells and seven decaps. The units hold
37,230 cells. The despread is the largest at 8,493 cells, 2,304 of its flops
being the finger accumulator file. The repair buffers (6,686) outnumber the
cells of every unit but the despread.

The top's rows are listed in the following table. Its ``engines`` row holds
the four engine macros and 37 cells whose nearest load is an engine pin, and
``ties`` holds the 16 tie cells of the engines' unused inputs.

==============  =======  =====  ============  =====  ======  ==========
Row             Cells    Flops  Free-running  Gates  Macros  Area um2
==============  =======  =====  ============  =====  ======  ==========
u_bank            3,953    512           512      0       8   1,261,311
u_xbar            1,682    308           308      0       0      31,888
u_resid          12,402  2,448           816      7       0     252,666
u_cov             3,890    799           143      8       0      79,309
u_solve          10,975  1,710           942     16       0     198,494
u_seq               573    116           116      0       0      11,278
u_cfg               763    190           107      0       0      17,268
u_smp             2,411  1,385           169     16       0      98,876
u_sym               347     69            69      0       0       6,967
resets               13     12            10      0       0         769
engines              37      0             0      0       4  10,462,338
ties                 16      0             0      0       0         116
clock tree        1,605      0             0      0       0      33,461
repair buffers    9,829      0             0      0       0      88,878
scan              1,538      0             0      0       0      14,210
fill            181,083      0             0      0       0   2,210,034
total           231,117  7,549         3,192     47      12  14,767,865
==============  =======  =====  ============  =====  ======  ==========

Without fill and macros the top has 50,034 cells of 895,036 um2. With its
1,602 antenna diodes these are sign-off's 51,636 placed cells and 903,756 um2.

34.3 Power
==========

The power of each row is the sum of sign-off's per-instance power, split by
sign-off's own groups: SRAMs and macros first, then the clock group (clock
buffers and clock gates), then the register group, and the rest as logic.
The engine's rows are listed in the following table, in mW at the typical
corner on the workload.

==============  ========  ===========  =======  ========  ========
Row             Clock     Registers    SRAMs    Logic     Total
==============  ========  ===========  =======  ========  ========
u_seq              0.002        1.326    0.000     0.046     1.374
u_cfg              0.031        0.832    0.000     0.044     0.908
u_code             0.018        0.022    0.000     0.004     0.044
u_state            0.000        0.728    1.118     0.016     1.862
u_despread         0.011        3.450    0.000     0.824     4.286
u_combine          0.005        2.456    0.000     0.181     2.642
u_chest            0.000        1.383    0.000     0.198     1.581
u_weight           0.029        1.764    0.000     0.027     1.820
u_respread         0.007        1.434    0.000     0.370     1.811
u_ring             0.020        6.004    2.470     0.210     8.703
clock tree         7.510        0.000    0.000     0.000     7.510
repair buffers     0.000        0.000    0.000     0.991     0.991
scan               0.000        0.000    0.000     0.016     0.016
total              7.633       19.401    3.588     2.927    33.548
==============  ========  ===========  =======  ========  ========

Each column equals sign-off's figure for its group to the last digit
(``clock_power_mw`` 7.633, ``sequential_power_mw`` 19.401,
``macro_power_mw`` 3.588, ``combinational_power_mw`` 2.927,
``power_mw`` 33.548). Note that sign-off's register list also holds the
three SRAMs, which its macro group takes first.

The top's rows are listed in the following table.

==============  ========  ===========  =======  ========  ========
Row             Clock     Registers    Macros   Logic     Total
==============  ========  ===========  =======  ========  ========
u_bank             0.000        3.099   13.439     0.766    17.305
u_xbar             0.000        2.772    0.000     1.543     4.315
u_resid            0.016        5.817    0.000     0.732     6.565
u_cov              0.019        1.351    0.000     0.463     1.832
u_solve            0.030        4.501    0.000     0.075     4.606
u_seq              0.000        0.576    0.000     0.015     0.590
u_cfg              0.000        0.733    0.000     0.000     0.734
u_smp              0.030        3.631    0.000     0.031     3.691
u_sym              0.000        0.368    0.000     0.002     0.369
resets             0.000        0.059    0.000     0.000     0.059
engines            0.000        0.000  134.193     0.034   134.227
clock tree        10.401        0.000    0.000     0.000    10.401
repair buffers     0.000        0.000    0.000     4.406     4.406
scan               0.000        0.000    0.000     0.060     0.060
total             10.495       22.906  147.633     8.126   189.160
==============  ========  ===========  =======  ========  ========

The top's power table gives its engines 0 mW, because their Liberty model
carries no power. Sign-off adds each engine's figure from the engine's own
run, 4 x 33.548 mW, and the sums then equal its 189.160 mW and every group
figure. The top's own logic is 41.5 mW and its banks 13.4 mW. The run of
the release commit gave 189.13 mW, 0.03 mW less, on the bench that reads the
period registers before every period (release 1.0, section 30.1).

34.4 Clock network and free-running flops
=========================================

The power of a flop was fitted over all flops of each level as a sum of its
clock, data, output and scan pin toggle rates (least squares on sign-off's
activity and power, r2 0.984 in the engine and 0.965 in the top). The clock
pin alone costs 4.56 uW a flop at the full clock in the engine and 4.66 uW in
the top. A gated flop costs almost nothing: the 600 flops of ``u_code`` take
0.022 mW together. The engine's free-running flops are listed in the
following table.

======================  =====  ===========  =============
Free-running flops      Flops  Measured mW  Clock part mW
======================  =====  ===========  =============
with a load enable      1,816        8.457          8.289
loaded every cycle      1,500        8.515          6.847
all                     3,316       16.972         15.136
======================  =====  ===========  =============

The clock buffers are split by what they drive in the following table.

=====================  ============  =============  ============  =============
Clock buffers driving  Engine cells  Engine mW      Top cells     Top mW
=====================  ============  =============  ============  =============
free-running flops     470           4.830          449           4.907
gated flops            839           0.448          647           0.589
clock gates            20            0.513          15            0.319
SRAMs and engines      5             0.018          12            0.134
other clock buffers    336           1.702          482           4.452
=====================  ============  =============  ============  =============

So in the engine, 3,316 free-running flops and their 470 leaf buffers take
20.0 mW (clock part 15.1 mW and leaves 4.8 mW), 60% of the engine. The
largest group is the ring's 512 written flags, 2.43 mW, whose outputs change
about 4 times in 8,192 cycles.

34.5 Idle cycles
================

In the four whole periods counted (4 to 7 of the workload), each period had
5,325 busy and 2,867 idle cycles of the top's pass state. This is one cycle
more busy than ``PERIOD_LAST`` (5,324), which counts from the pass state's
own register. The whole workload of 88,823 cycles has 41,870 idle cycles
(47.1%), because the first periods are shorter and idle before them.

The counts of the four engines in the window are listed in the following
table (sums of four engines, 11,468 idle and 21,300 busy cycles each).

==========================================  =====  ===========  ===========
Enable                                      Count  Idle, open   Busy, open
==========================================  =====  ===========  ===========
``u_despread`` gates (head, body, ctx, h1)  16     0            86,528
``u_combine`` gates (w0, w1)                8      0            16,384
``u_respread`` gates (cur, h1, h2)          12     0            20,480
``u_ring`` gates (beats, output)            36     0            36,864
``u_code`` gates                            40     0            2,112
``u_weight`` term gates                     64     0            512
``u_cfg`` gates                             68     0            16
``u_seq`` record gate                       4      0            32
ring SRAMs ``A_MEN``, ``B_MEN``             16     0            311,296
ring SRAMs ``B_WEN``                        8      0            131,072
state SRAM ``A_MEN``                        4      0            35,304
==========================================  =====  ===========  ===========

Every clock gate of the engines stays closed in every idle cycle, and no
SRAM enable of the engines is asserted. In the top, only the sample path
works in the gap: the 16 FIFO gates of ``u_smp`` open 720 times and the
banks take 716 sample writes, and no bank is read. What runs in an idle
cycle is therefore the free-running clock: the 3,316 free-running flops of
each engine and their leaf buffers, and the SRAMs' clock pins. With the
enables low, the SRAMs' Liberty charges the ring SRAMs nothing a clock edge
and the state SRAM 0.35 against 68.9 for a read (its ``A_REN`` is the
inverse of ``write``), so the SRAMs' idle clock is about 0.01 mW an engine
(estimate).

34.6 Storage against the specification
======================================

The bits that the specification defines as held state were counted per
engine unit from its sections 1.1, 2, 4.3 to 4.9 and 5, at ``FINGERS`` = 8
and two users, and set against the flops found. The rest are pipeline,
prefetch and handshake registers.

==============  =====  ==========  ==============================================
Unit            Flops  Spec state  State counted
==============  =====  ==========  ==============================================
u_cfg           879    780         shadow set 232, marks and commit 3, two
                                   waiting sets 2 x 234 and their block 12,
                                   latency monitor 64, drop flag 1
u_seq           913    804         three block records 3 x 170, stage-1 and
                                   stage-2 decisions of the blocks in flight
                                   4 x 66, user frame state 30
u_code          600    500         despread and respread code states 2 x 100,
                                   three block-start slots 3 x 100
u_despread      2,666  2,304       accumulator file, 8 fingers x 16 x 18 bits
u_weight        640    256         broadcast inverse, 16 terms x 16 bits
u_ring          1,772  512         written flags
u_combine       586    144         symbol sums 2 x 40, decisions 2 x 32
u_chest         277    82          DPCCH sums 2 x 41
u_respread      777    16          dmin, dmax
u_state         142    14          symbol queue pointers
total           9,252  5,412
==============  =====  ==========  ==============================================

The count for ``u_code`` takes three of its four block-start slots, the
number that Cell counts and the finger count, section 0.3, expects to
suffice. The three records, the waiting sets and the four block-start slots
(1,390 flops) sit idle for most of a period and could be held in the state
SRAM. By the addresses that the RTL uses (queue 0 to 47, latest estimates 48
to 63, weights 64 to 95, slot estimates 128 to 191), 96 of its 256 words are
free, which is 6,144 bits. The 3,840 flops that are not state are mostly the
ring's read-add-write pipeline and drain beats (1,260), the respread's
amplitude double buffer (512), and the multiplier pipelines of the combine,
estimate and weight units.

34.7 Not run
============

No reduction was made or synthesized, so every saving in section 34.8 is an
estimate from the tables above. OpenROAD's ``report_power`` was not run
again, and sign-off's per-instance table was used as it stands. The load
enables of the free-running enable flops were not measured, so the saving of
gating them is given as a bound. The probe ran in Verilator only, from one seed and
on the RTL, and the four-state simulator and the routed netlists were not run
with it. The attribution of logic to units takes the nearest load, so a
cell shared by two units counts in one of them. The fast and slow corners
were not looked at.

34.8 Reductions
===============

The reductions are listed in the following table, per engine where not
stated, with cells and area from sections 34.2 and 34.6 and power on
sign-off's workload. Every figure is an estimate except the measured row.
The workload's idle share is 47.1%, and 35.0% in steady periods.

==  ==============================================  ============  ==============  ====================
#   Reduction                                       Cells         Area um2        Power mW
==  ==============================================  ============  ==============  ====================
1   Records, waiting sets and block-start states    -2,100        -74,000         -0.04
    in the state SRAM (x_rec, two sets, 400 code
    flops, d_rec and r_rec kept as copies)
2   Three code slots instead of four (moot after    -290          -7,900          -0.003
    item 1)
3   Estimate multipliers shared with the combine's  -1,300        -19,000         -0.7
    (the chest's m0 to m2 pipeline, 112 flops)
4   Weight read overlapped with the products        +64 flops     +4,000          0
    (shortens only the despread path, which is
    not the longer one at F = 8)
5   Free-running flops and their leaf buffers       +20           +500            -9.4 (steady -7.0)
    gated in idle cycles, one gate a unit
6   Ring written flags gated in 16 groups of 32,    +16           +500            -1.5 beyond item 5
    open about 3.7% of cycles
7   Other free-running enable flops (1,304) gated   +100          +3,000          at most -4.2 beyond
    on their load enables                                                         items 5 and 6
8   SRAM enables in idle cycles (measured: none     0             0               0
    asserted)
9   Top: ``u_resid``, ``u_cov``, ``u_solve`` and    +10           +300            -7.0 (steady -5.2)
    the bank data registers gated in idle cycles
==  ==============================================  ============  ==============  ====================

Item 1 counts the flops and the logic attributed to them (``u_seq.x_rec``
170 flops, ``u_cfg.set_new``, ``set_old`` and ``tag_new`` 480 flops and 466
cells, ``u_code.start_state`` 400 flops and 767 cells, 76,600 um2) less
about 200 cells to load them from the SRAM's read word. It needs 17 of the
96 free words and a few accesses at each pass start, against the state
SRAM's 50% busiest load. Its power saving is small because these flops are
already gated. Item 3 takes the chest's multiplier pipeline (``m0_w``,
``m0_y``, ``m1_hi``, ``m1_lo``, ``m2_prod``: 112 flops and 1,324 cells,
0.78 mW) less about 100 cells of input select. It rests on the estimate
running in the tail of the pass, after the combine's last symbol.

Item 5 is the clock part of the free-running flops and their leaf buffers,
20.0 mW, times the idle share. Item 6 takes the flags' clock part (512 x
4.56 uW) and their share of the leaves, 3.1 mW, over the busy cycles less
3.7% open. The 3.7% assumes the 4,096 respread writes and 768 drain reads of
a period (measured by the probe on the ring SRAMs) spread over the 16
groups. Item 7's bound assumes gates that are never open. Item 9 is computed
as item 5 with the top's 4.66 uW a flop over 2,413 flops. The gates' enables
follow the top's pass state, which already reaches every engine as
``ctl_pass_start`` and ``ctl_done``.

34.9 Targets
============

The following targets are proposed for the next release, at the typical
corner on the same workload.

==============================  ===========  ===========  ==========================
Figure                          Release 1.0  Target       Rests on
==============================  ===========  ===========  ==========================
Engine power                    33.5 mW      24 mW        items 5 and 6 (-10.9 mW),
                                                          with 1.4 mW for the gates
                                                          and tree
Top power, engines in           189.1 mW     150 mW       four engines at 24 mW and
                                                          item 9 (-7.0 mW)
Engine cells without fill       46,924       44,000       items 1 and 3 (-3,400)
Engine flops                    9,252        8,200        items 1 and 3 (-1,160)
Engine cell area                944,473 um2  870,000 um2  items 1 and 3 (-94,000 um2)
==============================  ===========  ===========  ==========================

Item 7 could take the engine towards 20 mW once the enables' duty is
measured, and is left out of the target. At the frozen outline, 870,000 um2
of cells would leave the engine near 49% routed, outside its 52% within
one point, so the outline must be derived again (Eddy-PIC floorplan note,
section 5) with the die. These targets change the RTL, which stays frozen
for release 1.0.
