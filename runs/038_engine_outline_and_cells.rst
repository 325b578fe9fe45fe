======================================
038 Engine cells and outline
======================================

The engine of release 1.1 (idle clock gating, state in the state SRAM) was
laid out under the slew limits at 45,211 placed cells, against 43,203
without them, on an interim outline of 458 rows. The goal of release 1.1 is
at most 44,000 cells and 870,000 um2 of cells, at 52 +/- 1% utilization on
an outline derived from the routed cell area (floorplan note, section 5.4).
Every layout was built by ``make final-engine THREADS=4`` or
``make global-route-engine THREADS=4`` in ``build/eddy_engine``, and the
stage figures of each are kept in ``build/base``, ``build/a1``, ``build/a2``
(with the probe of attempt 2 in ``build/a3``), ``build/a3t`` and
``build/a3_870`` (attempt 3), ``build/r1`` and ``build/r2`` (the outlines).
The flow rebuilt the starting layout of ``9c6b92e`` to the figures recorded
for it (45,211 cells).

38.1 Cause
==========

Synthesis gives 35,219 cells. Timing-driven global placement takes out 1,866
of synthesis's buffers and adds 5,753 of its own, most of them
``sg13g2_buf_1``. At detailed placement, repair found 1,309 slew violations,
nearly all on nets longer than 150 um with eight loads or fewer: flop
outputs (338 nets), the 165 input ports, whose smallest buffers the repairs
keep as placed (133 over the limit), and gates of size 1. It inserted 2,251
buffers and gave each of the 653 constant SRAM pins a tie cell of its own.
Behind the clock tree and at global route, setup was met with 0.4 to 0.6 ns
in hand, yet a full setup pass resized and rebuffered paths that met: 800
buffers at global route, and at the tree a pass that took out 1,927 buffers
and put in 1,617 on one netlist and was taken back on the next. The routed
repair padded 59 to 326 ends that met its hold margin.

The reset tree is the largest single net, 1,564 buffers for 8,091 flops at
the cells' fan-out limit of 8 in the final layout, and the clock tree adds
1,723 to 1,829 buffers. Both follow from the fan-out limit and were left as they are.

38.2 Attempts
=============

Three attempts were made, each judged at global route first. Their stage
cell counts are listed in the following table.

==================  ===========  ===========  ===========  ===========  ===========
Stage               Start        Attempt 1    Attempt 2    Attempt 3    Outline
                    9c6b92e                                             455 rows
==================  ===========  ===========  ===========  ===========  ===========
Global placement    39,103       35,216       39,103       39,103       39,103
Detailed placement  42,218       42,738       42,177       41,656       41,560
Clock tree          44,236       44,889       44,503       44,180       43,928
Global route        45,124       44,949       44,658       44,343       44,053
Overflow, tracks    105          1,624        165          216          74
Final               45,211       not built    45,002       44,487       44,172
==================  ===========  ===========  ===========  ===========  ===========

1. Global placement kept the netlist as it was
   (``-keep_resize_below_overflow 0``), and global route repaired setup on
   failing paths alone. Placement timed unbuffered nets at -293 ns, the
   detailed placement's repair added 520 cells more than before, and global
   route overflowed by 1,624 tracks. The placement part was dropped.
2. The input ports got ``sg13g2_buf_4``, as the top drives them, and global
   route repaired failing paths alone. Detailed placement found 1,200 slew
   violations and global route added 155 cells in place of 888, but the
   routed repair added 344 (243 hold buffers on ends that met the margin),
   so the final layout had 45,002 cells. A pass that gives slack back for
   area at global route (``-recover_power 100``) was also tried there. It
   took itself back, having saved no area, and was dropped.
3. On top of attempt 2, neighbouring SRAM pins that are tied alike share a
   tie cell (up to eight within 20 um, under dont_touch), the clock-tree
   stage repairs failing paths alone, and the routed repair pads only ends
   that miss its 0.05 ns hold margin. The final layout had 44,487 cells.

Attempt 3 was kept. Its layout on the interim outline took 860,686 um2 of
standard cells, from which the outline of 455 rows was derived
(``routed_cell_area`` 860,700 um2). Laid out there, the engine has 44,172
cells and routes at 51.75%. A further round from that layout's 856,500 um2
(453 rows, ``build/r2``) routed at 52.13% with 44,408 cells and a hold slack
of 0.046 ns in the flow, so the outline of 455 rows stays.

38.3 Results
============

The layout on the outline of 455 rows was signed off by
``signoff run signoff/eddy_engine.toml --only placement,slack,electrical,clocks,power -j 4 --out build/so_eng``
at commit ``0c6b819``. The DEF that sign-off read has the same checksum as
the one that this commit rebuilds. Its figures are listed in the following
table beside those of the starting layout, whose own are the flow's.

===================================  ============  ============
Figure                               Start         Now
===================================  ============  ============
Placed cells, no fill                45,211        44,172
Flops                                8,091         8,091
Cell area without SRAMs, um2         865,467       856,500
Utilization                          51.8%         51.75%
Engine outline, um                   1,420.80 x    1,420.80 x
                                     1,746.36      1,735.02
Engine area, um2 (goal 2,615,500)    2,481,228     2,465,116
Setup slack, ns                      +0.384        +0.595
Hold slack, ns                       +0.095        +0.061
Worst data slew, slow corner, ns                   0.388
Worst clock pin slew, slow, ns                     0.167
Flow's clock latency, slow, ns       1.870-2.314   1.684-2.095
Power, typical corner, mW                          16.16
===================================  ============  ============

The lines of sign-off::

    PASS  placement    3 of 3 items passed, 11 s
    PASS  electrical   28 of 28 items passed, 127 s
    PASS  slack        63 of 63 items passed, 127 s
    PASS  power        3 of 3 items passed, 274 s
    PASS  clocks       15 of 15 items passed, 327 s
    figures: die_area_um2=2.4651e+06 core_area_um2=2.4172e+06 cell_area_um2=8.565e+05 power_mw=16.16 period_ns=8.138 setup_slack_ns=0.5954 hold_slack_ns=0.060577

The worst data slew is 0.388 ns at ``load_slew8785/A`` at the slow corner,
and no pin is over its capacitance or fan-out limit. The clock-slew check,
``CLOCK_SLEW_ENGINE_RUN=build/so_eng CLOCK_SLEW_LEVELS=eddy_engine
CLOCK_SLEW_OUT=build/clock_slew_eng scripts/clock_slew.sh``, passed on the
engine alone (worst 0.167 ns at ``clkbuf_2_3__f__00237_/A``). Sign-off gives
the registers' mean clock arrival as 1.900 ns at the slow corner (latest
port register 2.034 ns), and the flow's latest is 2.095 ns, within the
engine's share of 2.8 ns. ``scripts/targets.py utilization`` reads 51.75%,
and ``make ci-flow THREADS=4`` passed its stage checks, the floorplan check
and the equivalence of the placed netlist, shared tie cells included, with
the RTL.

The instance prefixes of the final netlist are listed in the following
table.

==========  ========  ========
Prefix      Start     Now
==========  ========  ========
rebuffer    5,962     5,544
load_slew   1,500     1,945
fanout      1,258     596
hold        478       494
tie cells   653       132
==========  ========  ========

38.4 Not done or unchecked
==========================

- The engine has 44,172 cells, 172 over the goal of 44,000. What remains is
  the placement's own buffering (5,544 cells), the slew repair of long nets
  (1,945), the reset tree and the clock tree. The next steps would be a
  reset tree built to the fan-out limit and a look at the placement's
  density, which spreads the logic over the whole core. Neither was tried.
- Small changes of the placement move the final count by 250 to 300 cells,
  as the clock tree and the repairs come out otherwise (the two outlines of
  section 38.2 gave 44,172 and 44,408). Differences between attempts below
  that are within the spread.
- Hold slack is +0.061 ns at sign-off, against +0.095 ns that the flow read
  on the starting layout, since the routed repair now pads only the ends
  that miss its margin. It stays positive at every corner and in every
  mode.
- The top was not laid out again on the smaller engine (1,735.02 um tall in
  place of 1,746.36 um), and no top or flat timing run was made. The
  pending entry for the engine's utilization was left as it stands.
- Only the groups placement, slack, electrical, clocks and power of
  sign-off were run. No whole sign-off, DRC, LVS, antenna, IR, routed
  equivalence or bench run was made on this layout.
- The runtimes come from one build each, on a machine that other work ran
  on too.
