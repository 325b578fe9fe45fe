=======================================
045 Blocks faster than a period runs
=======================================

At 8 cycles a sample a block comes every 4,096 cycles, and a period of
``r5_rate`` takes 5,206 to 5,391 cycles. A period that falls due while an
earlier one waits replaces it (``top_seq``, ``pending``), so periods 4 and 9
never run. Their blocks and the blocks before them, 3, 4, 8 and 9, send no
symbol. Every block after the first replaced period is sent whole but is
despread and respread with stale code states, and its symbols are wrong.
This cannot be stated as a rule of the specification, so the RTL and the
specification were not changed, and the finding stays open for the next
release (design review, finding Q11). The testbench now takes the sample
spacing as a plusarg and checks what can be stated.

45.1 Runs
=========

Every run below was made in Verilator on the RTL of release 1.1.1, which
was not changed, mostly with ``scripts/overload.sh`` (2 jobs, about 65 s
each, 60 s of it the build). ``--account`` runs ``r5_rate`` with
``+spacing=8`` and ``scripts/overload_probe.sv`` bound in, which prints every
due time and period start, the nonzero respread beats of every pass and
every symbol word sent. ``scripts/overload_replay.py`` then runs the model
with only the periods that ran and with the engine's code-state slots
(45.3), and compares every symbol word.

.. code-block:: text

   STATUS 0x00000004
   periods run 0 1 2 3 5 6 7 8 10, never run 4 9
   replay: PASS, all 200 symbols bit-exact

``STATUS`` reads ``overrun`` set and ``fifo_overflow`` clear, so no sample
was lost. No engine flags ``symbol_drop``.

45.2 Periods
============

The due times and starts of pass A that the probe printed are listed in the
following table, in cycles from the first clock edge.

======  =========  ==============  ===========================================
Period  Falls due  Pass A starts   Note
======  =========  ==============  ===========================================
0       6,229      6,229
1       10,325     11,175          waits for period 0
2       14,421     16,381          waits
3       18,517     21,686          waits
4       22,613     never           replaced at 26,709 by period 5
5       26,709     26,990          period 3 ends 281 cycles after period 5
                                   falls due
6       30,805     32,374          waits
7       34,901     37,678          waits
8       38,997     43,067          waits
9       43,093     never           replaced at 47,189 by period 10
10      47,189     48,458          waits
======  =========  ==============  ===========================================

From pass A of one period to that of the next, the periods from 1 on take
5,206 to 5,391 cycles, and each starts in the cycle in which the one before
ends. The cycle budget of 5,346 cycles a period predicts the first replaced
period as 4 as well (``first_replaced_period`` in ``model/gen_cases.py``),
with 904 cycles between the due time and the end of period 3 against the
281 measured.

45.3 Blocks and symbols
=======================

The users of ``r5_rate`` start at block 1, so block 2 is the first whose
stage 2 runs. The blocks of the run are listed in the following table for
every user (users 0, 1, 4, 5 and 9 at 8, 4, 32, 4 and 2 symbols a block).
"Signs as expected" counts the symbols whose sign equals that of the model
at the real rate.

=====  ===================================  =================  =================
Block  Passes                               Symbols sent       Signs as expected
=====  ===================================  =================  =================
2      stage 1 in period 2, stage 2 in 3    50, bit-exact      50 of 50
3      stage 1 in period 3, stage 2 never   none
4      never                                none
5      stage 1 in period 5, stage 2 in 6    50, wrong          29 of 50
6      stage 1 in period 6, stage 2 in 7    50, wrong          26 of 50
7      stage 1 in period 7, stage 2 in 8    50, wrong          28 of 50
8      stage 1 in period 8, stage 2 never   none
9      never                                none
=====  ===================================  =================  =================

For each of the five users, a block is sent whole, in index order, or not
at all. The case ends with period 10, so blocks 10 and 11 send nothing in
either run.

The same probe and replay were run at 9 and 10 cycles a sample
(``tb/run_bench.sh --check scripts/overload_probe.sv --plusargs "+test=r5_rate
+spacing=9 +max_errors=100000"``, and 10). At 9 cycles period 8 is replaced,
blocks 2 to 6 are bit-exact, blocks 7 and 8 send nothing and block 9 comes
whole with 25 of 50 signs as expected, and the replay gives all 300 symbols
bit-exact. At 10 cycles every period runs, late, ``STATUS.overrun`` is set
and all 400 symbols equal those of the model at the real rate. A late
period that replaces none is therefore harmless, as section 2.1 of the
specification says. At 10 cycles a block still comes every 5,120 cycles,
less than a period, so the delay grows by about 250 cycles a period. With
periods of the budget's 5,346 cycles, period 24 would be the first
replaced, beyond the 11 periods of ``r5_rate``. At 11 cycles a block comes
every 5,632 cycles, longer than every period that run 042 measured at 11
cycles and more (at most 5,362), so no period waits behind another.

The engine keeps a user's frame position and its code states by period, not
by block number. ``eng_seq`` advances the frame block and the slot symbol
(``frame_block``, ``frame_mod``) once at the start of every pass A, so after
a replaced period they lag the block count by one. Pass A of period m loads the despread's code states from
slot m mod 4 of the state SRAM, writes them back there and stores them 256
chips on into slot m+1 mod 4. Period 4 never stored slot 1, so block 5 was
despread with the code states that period 1 wrote back, those of frame block
0, four blocks behind, and so on for every later block. After period 9 block
10 read slot 2, which held frame block 1, eight blocks behind. The respread
of every such block uses the same stale codes, so the residual of these
blocks is cancelled wrongly as well. The replay reproduces exactly this.
By a reading of ``eng_seq`` (not run), the lag lasts until the user's frame
starts again at the block given by its ``USER_FRAME_u`` register.

Pass A of period 5 respreads the stage-2 change of block 3, whose stage 2
never ran. The probe shows 383 nonzero beats of 384 there, where pass A of
period 6, whose respread block 4 is not valid, drains zeros. By the RTL the
engine takes the stage-2 decisions held from its last pass B, those of block
2, against the stage-1 decisions of block 3. This changes the residual of
block 3, of half-chips 505 to 511 of block 2 and of half-chips 0 to 262 of
block 4, which no later pass reads, and
the covariance for the weights of pass B of period 5, which despreads
nothing. No symbol sent is changed by it, since the replay, which respreads
nothing there, gives every symbol bit-exact.

45.4 Check added
================

The testbench takes ``+spacing=N`` (default 16) and fails a spacing under the
interface's 8 cycles. ``+overload_block=B`` compares only the symbols of
blocks before B, counts the rest and requires ``STATUS.overrun`` set at the
end. Every other check is unchanged, and the twelve locked runs pass as
before (``tb/run_bench.sh --jobs 3``, 32 s of runs, ``FIGURE block_cycles``
5,333). ``tb/run_bench.sh --plusargs`` runs a plusarg set that
``design.json`` does not list. The case ``r5_overload`` is ``r5_rate`` with
the symbols of blocks 0 to 2 only and no ``PERIOD_MAX`` bound, and B is the
block before the first period that the cycle budget predicts to be replaced.

.. code-block:: text

   $ scripts/overload.sh
   STATUS 0x00000004
   150 symbols of blocks 3 and later not compared
   overload: PASS

   $ scripts/overload.sh --bad
   spacing=8,overload_block=3,cases=build_overload_bad_cases: BENCH FAIL: symbol of user 9 differs: got 0x05210295, expected 0x05210296 (symbols.hex line 49)
   spacing=16,overload_block=3: BENCH FAIL: STATUS.overrun is clear in an overload run
   overload bad: PASS, both bad inputs fail the bench

A spacing of 7 cycles fails at once (``sample spacing of 7 cycles is below
the interface's limit of 8``). ``scripts/check_cases.sh`` and ``python3 -m
pytest -q model`` pass, and every other case is unchanged.

45.5 Open points
================

Only ``r5_rate`` at 8, 9 and 10 cycles was run, on the RTL in Verilator.
The routed netlists, the team's simulator and other user mixes were not
run. The check compares one block, since the first replaced period
leaves only block 2 before it, and it cannot see a wrong schedule after that
block. The recovery at the next frame start was read from the RTL and not
run. A fix would advance the frame position and store the code states of a
replaced period's block, or the interface would have to raise the least
sample spacing to 11 cycles, at which run 042 read ``STATUS.overrun`` clear
in ``r5_rate``.
