=========================================
031 Mutant draws at seeds 0, 2 and 3
=========================================

The sign-off's mutant check of the release bench left survivors at both
levels at seed 0 (runs 029 and 030), and the top's control figure sat on its
bar in the draws that hold the ``seg_s`` mutant. The check was run again at
seeds 2 and 3 on the same bench. Every survivor of the three draws was put
by hand into a copy of the RTL outside the repository and either answered
with a new check or case, or given a written reason (Eddy-PIC design review,
section 3). The design was not changed.

31.1 Figures
============

The figures before and after are listed in the following table. The bars
are 26 of 30 over all mutants and 14 of 20 in control logic at both levels.
The runs before used ``signoff run signoff/NAME.toml --only
design,bench,mutants``, those after ``--only design,bench,coverage,mutants
-j 2 --seed N``, each with its own ``--out``. Folders are under
``/var/cache/eddy-pic``.

=======  ====  ===============  ===============  ==========================  ===============  ===============  =====================
Level    Seed  All, before      Control, before  Folder before               All, after       Control, after   Folder after
=======  ====  ===============  ===============  ==========================  ===============  ===============  =====================
top      0     26 of 30         15 of 20         ``mut/sig_top``             26 of 30         16 of 20         ``build/b101/top_s0``
top      0     26 of 30         14 of 20         ``mut/sig_top_before``      not drawn        not drawn
top      2     26 of 30         16 of 20         ``m101/top_s2``             26 of 30         16 of 20         ``build/b101/top_s2``
top      3     20 of 30         15 of 20         ``m101/top_s3``             23 of 30         16 of 20         ``build/b101/top_s3``
engine   0     28 of 30         19 of 20         ``mut/sig_eng``             29 of 30         19 of 20         ``build/b101/eng_s0``
engine   2     26 of 30         17 of 20         ``m101/eng_s2``             28 of 30         17 of 20         ``build/b101/eng_s2``
engine   3     27 of 30         17 of 20         ``m101/eng_s3``             29 of 30         18 of 20         ``build/b101/eng_s3``
=======  ====  ===============  ===============  ==========================  ===============  ===============  =====================

The second seed-0 row is the kind of draw that holds ``seg_s`` (section
31.4). No run with the final bench drew it. Such a draw differs from the
other kind only in that ``seg_s`` takes the place of a mutant that the bench
catches, and the final bench passed all twelve runs with ``seg_s`` put in by
hand, so it would give 15 of 20. That figure is inferred and was not run.

The top's check still fails at seed 3 over all mutants, with 23 of 30::

    FAIL  mutants      1 of 2 items passed, 2676 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 1 set aside)

Each of its seven survivors has a written reason, and none changes a port in
any run. Every other draw passes both bars, and the top's control figure is
16 of 20 in all three. The first run of the final draws, before the period
bound of section 31.2, gave the same figures except 22 of 30 at top seed 3
(``build/b101/top_s3_v1``).

31.2 Checks added
=================

The checks and cases added are listed in the following table, one row for
each mutant that they catch. A mutant is named by level, number and, in
parentheses, seed. Every line was seen in Verilator on a copy of the RTL
with the one mutant (``/var/cache/eddy-pic/build/b101/mut``), with the
committed cases and the sign-off's all-ones start (``+verilator+rand+reset+1``).
A module without an engine number took the mutant only in the instance that
the sign-off names, chosen by its hierarchical name. The final draws list
each of these mutants as caught, by the run given.

===========  ============  ======================================  ============================================================
Mutant       Run           Change                                  BENCH FAIL line
===========  ============  ======================================  ============================================================
top 97 (0)   config        new delays on every finger of a         symbol of user 12 differs: got 0x0f85fe1c, expected
                           running user of engines 0 and 3 (block  0x0f85fe1f (symbols.hex line 265)
                           6)
top 106 (3)  config        new delays on every finger of a         symbol of user 8 differs: got 0x0d0005b2, expected
                           running user of engines 0 and 3 (block  0x0d000590 (symbols.hex line 212)
                           6)
eng 29 (0)   config        finger 1 lent to user 1 of engine 0 as  symbol of user 1 differs: got 0x1220fde1, expected
                           user 0 is released (block 8)            0x1220fd15 (symbols.hex line 303)
eng 21 (3)   config        user programmed a block ahead of its    symbol of user 1 differs: got 0x142208cd, expected
                           frame start (blocks 10 and 11)          0x142208d3 (symbols.hex line 352)
top 11 (3)   r4_delays     a user of engine 2 on fingers 3 and 6   STATUS.overrun is set: a period started late
                           only
top 18 (3)   backpressure  engines taken in turn after a stall     word 3 after the stall came from engine 2, after engine 0:
                           within the limit                        not a round robin
eng 16 (2)   workload      shadow registers written and read back  register 0x442 reads 0x0084036f after the sweep wrote
                           in two rounds of opposite bits          0x6884db6b, expected 0x0084036b
eng 94 (3)   workload      shadow registers written and read back  register 0x446 reads 0x00000000 after the sweep wrote
                           in two rounds of opposite bits          0xe162c24f, expected 0x0162024f
eng 29 (2)   workload      every register at its reset value       read of 0x443 after the closing core reset: got 0x00000adb,
                           after a closing core reset              expected 0x00000000
eng 28 (3)   workload      every register at its reset value       read of 0x490 after the closing core reset: got 0x00000005,
                           after a closing core reset              expected 0x0000000f
top 3 (3)    all           PERIOD_MAX held to the 5,338 cycles of  PERIOD_MAX is 5446, above the bound of 5338
                           the cycle budget
===========  ============  ======================================  ============================================================

The cases come from ``model/gen_cases.py``. In ``config``, engines 0 and 3
each move one user to new delays at block 6, so that the stage-2 estimate of
block 5 belongs to the old delays and must not become the latest. Engine 0
then releases user 0 at block 8 and lends its finger 1 to user 1, and
programs user 0 again at block 10 with its frame start at block 11. In
``r4_delays`` a user of engine 2 takes fingers 3 and 6 with their neighbours
idle. The generator now writes the period of the specification's cycle
budget (two passes of 2,669 cycles at F = 8) as the ``PERIOD_MAX`` bound of
every case, which the bench already checked against 8,192. Every
``params.hex`` changed in that line only, and the ``config`` and
``r4_delays`` cases in all files.

The bench gained two checks. A stall within the limit ends with a whole
block in every queue, so after the two words of the output buffer the next
30 words must come from the engines in turn. The correct RTL gives
``01230123...`` there. At the end of the workload every shadow register of
the four engines is written and read back within its fields in two rounds
of opposite bits, ``SOLVE`` likewise, and after a core reset of 8 cycles
every register of the map must read its reset value. No commit follows the
writes, so the configuration in force is unchanged.

31.3 Survivors without a test
=============================

Thirty-seven survivors of the six draws, and ``seg_s`` of the other seed-0
kind, keep a written reason, listed in the Eddy-PIC design review, section 3.
Most were checked with a probe bound into a copy of the bench, outside the
repository, which wrote every change of the four engines' outputs, raw and
qualified by their valid signals, and of the top's outputs. Each mutant copy
was compared with the correct RTL over the twelve runs of the final bench.
Where the module has no engine number and the change was simple, the copy
put the mutant into all four engines (top 18 (2), engine 25 (3), engine 92
(3) and engine 93 (2)), which covers the one engine that the sign-off names.
Seventeen gave equal ports everywhere. Top 95 (0) returns the acknowledge 2
``clk`` cycles sooner after a core reset. ``seg_s`` changes only engine 1's
``bank_req_addr`` while ``bank_req_valid`` is 0. Top 2 (3) changes engine
2's bank requests, and the top's ports stay equal. Engine 93 (2), put into all
four engines, and engine 107 (3) change only timing, the order in which
users' words interleave and the period lengths (5,336 and, for period 0,
5,061 cycles against 5,324 and 4,849). A second probe measured, for top 92
(0), the cycles from the last respread segment of each pass A to the end of
its despread. The least of 124 such passes was 235 cycles.

The long counters (top 104 and 107 at seed 3, engine 14 at seed 2) show only
at a frame end after 150 blocks, about 1.23 million cycles, while the
longest run holds 14 blocks. The never-reset registers of these draws that
the port can read are now caught by the closing reset. The others are loaded
before any use, or from an input that is 0 while the clock runs in reset.

31.4 The varying control draw
=============================

The top's seed-0 draw holds ``seg_s == 6'd32`` stuck at 0 in engine 1's
despread sequencer in some runs and not in others. Three folders hold the
first kind (``build/signoff/eddy_pic``, ``mut/sig_top_before`` and the
release's plain run, whose report alone is kept) and five the second
(``mut/sig_top``, ``mut/sig_top_repeat``, ``build/signoff/eddy_pic.extra`` and
the two seed-0 runs of this record). The folders show the following.

* The RTL read was the same. The ``rtl.json`` files of ``mut/sig_top``,
  ``mut/sig_top_repeat``, ``mut/sig_top_before`` and the first run of this
  record are equal byte for byte once the out folder's path is replaced.
  The others differ in size from ``mut/sig_top``'s by exactly 76 times the
  difference in path length.
* The draw is fixed before any proof or bench run. ``mutated.v`` holds a
  pool of 150 mutants selected by number. In ``mut/sig_top_before`` it was
  written at 16:13:17, the first proof started at 16:14:21 and the first
  bench run at 16:14:44.
* The two kinds of pool differ in one slot. In the first kind control slot
  100 is ``seg_s``, and every later slot holds what the second kind holds one
  slot earlier. The two files differ in 310 lines, all wire renumbering
  except those slots. The pools of both seed-0 runs of this record equal that of
  ``mut/sig_top``.
* Both kinds set aside ``o_last`` stuck at 1 (``rtl/eng_weight.sv:176``) by
  rule and redraw the next slot. In the first kind that is the solver's
  ``pipe_busy`` mutant. In the second it is ``issue`` stuck at 0 in
  ``rtl/top_resid.sv:306``, which ``r1_parity`` or ``r4_delays`` catches. So
  the second kind holds one caught mutant where the first holds ``seg_s``.
* ``seg_s`` survives when drawn. Its bench runs pass, and its set-aside
  analysis in ``mut/sig_top_before`` (``proofs/spread100.log``, 16:23:40 to
  16:25:07) stopped without a verdict, its last line at 9.72 s of solver
  time. Other analyses of the same run reached about 70 s of solver time in
  the same 87 s.
* Neither kind follows the working tree or the duration of the draw step.
  Both kinds were run from both working trees, and the step from
  ``rtl.json`` to ``mutated.v`` took 10 s and 147 s in the first kind and 8
  to 13 s and 152 s in the second.

The folders do not show why the draw step takes ``seg_s`` into the pool in
some runs. That step writes no log of its own, and the ``-j`` of a run is
not recorded in its folder. The cause of 14 against 15 of 20 is therefore
known only this far: the pool itself differs before anything is proved or
simulated, and its one extra mutant survives while the one it displaces is
caught.

31.5 Bench time, coverage and other checks
==========================================

Run one after another with ``tb/run_bench.sh --jobs 1``, the twelve runs took
37 s before the period bound and 45 s after it, on separate occasions. Back
to back on the same machine, the release bench took 45 s and 40 s and the
final bench 35 s and 32 s, so the spread is the machine's. The
sign-off's bench check gave 37.0 to 37.3 s in the final top runs, against
32.5 to 47.7 s for the release bench in the runs before. Every run passed in
Verilator and in the four-state simulator (``tb/run_bench.sh --simulator``),
and the workload printed ``block_cycles 5324``, ``bank_latency_cycles 5`` and
``bank_latency_spread_cycles 0`` in both. The sign-off's coverage check of
the final runs gave the following figures.

=========  =======================  =======================
Level      Lines                    Branches
=========  =======================  =======================
engine     98.96% (1,336 of 1,350)  96.62% (486 of 503)
top        99.28% (2,335 of 2,352)  97.94% (857 of 875)
=========  =======================  =======================

``python3 -m pytest -q model`` passed (29 tests), and
``scripts/check_cases.sh`` found the committed cases equal to a fresh
generation.

31.6 Not run
============

No draw with ``seg_s`` was made on the final bench, so its 15 of 20 is
inferred. The copies with a mutant were run in Verilator only. Top 17 (0),
18 (0), 29 (0), 5 (2), 24 (3) and 30 (3) and the never-reset and long-counter
survivors of both levels were not simulated, and keep reasons from the RTL. Gate-level simulation, the whole sign-off and the scan flush were not
run with the final bench, and the workload on the routed netlists was not
repeated, although the closing register sweep lengthens it.
