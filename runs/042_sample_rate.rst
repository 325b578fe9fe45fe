=====================================
042 Sample rate and the cycle table
=====================================

The cycle table gives a period of 5,346 cycles at F = 8 (Eddy-PIC
specification, section 3). A variant of ``r5_slot`` with engine 1 full, run
with the due-time check, measured periods of 5,376 and 5,385 cycles in
``PERIOD_LAST``. The due-time check feeds the 512 samples of those periods
in about 5,281 cycles, about 10.3 cycles a sample, where the real rate is 16
cycles a sample (Eddy-PIC interface, section 1.1). That run was made on a
mutant testbench build with no mutant on. It was made again here on the
plain RTL, which was not changed.

The table holds at the real rate. At 16 cycles a sample the case's longest
period is 5,333 cycles over all eight slot phases, so the block rate of one
block every 8,192 cycles is met with 2,859 cycles to spare. Faster samples
lengthen the drain tail only, up to 5,390 cycles a period at 8 cycles a
sample. The table is missing the sample rate at which it holds. This is a
gap in the specification, not a fault of the design.

42.1 Case and command
=====================

``r5_rate`` (``model/gen_cases.py``, committed in ``tests/cases/r5_rate``)
holds the three users of ``r5_slot`` and fills engine 1 with two users. User
0 is at SF 8 with paths at delays 0, 6, 17 and 40, and user 1 at SF 64 with
paths at 100, 103, 130 and 255. The case has 12 blocks, 43 register
operations and 400 symbols. It is not a bench run of ``design.json``.
``scripts/check_cases.sh`` passes with it.

The figures below come from ``scripts/sample_rate.sh`` at commit df7b27a
(``build/sample_rate``, 2 jobs). It runs ``tb/run_bench.sh`` with
``scripts/rate_probe.sv`` bound into the top. The plain testbench gives the
run at 16 cycles and the due-time run (``+due_period=4``). A copy of the
testbench written into the build folder, whose sample spacing and lead
cycles are plusargs, gives the spacings of 8 to 14 cycles and the eight slot
phases at 16 cycles (lead of 64 to 71 cycles). The probe prints, for every
pass, the end of the despread path (``ctl_done`` of all four engines), the
end of the respread, the drain beats taken before and after it, the sample
writes and the residual reads that a sample write held back, and
``PERIOD_LAST`` at the end of every period.

The due-time run repeats the figures of the earlier run exactly, although
the earlier case's codes and channel gains differ from those of
``r5_rate`` (its sample, register and symbol files are not the same).

.. code-block:: text

   period 3 took 5276 cycles: period 5 falls due 5281 cycles after period 4 starts
   period 4 took 5376 cycles, STATUS.overrun 1, PERIOD_MAX 5376
   period 5 took 5327 cycles: period 7 falls due 5322 cycles after period 6 starts
   period 6 took 5385 cycles, STATUS.overrun 1, PERIOD_MAX 5385
   BENCH FAIL: PERIOD_MAX is 5385, above the bound of 5338

42.2 Periods against the sample spacing
=======================================

The longest ``PERIOD_LAST`` of each run is listed in the following table.
The block interval is 512 samples at the given spacing. Runs with a period
over 5,338 cycles fail the testbench's ``PERIOD_MAX`` bound, runs at 10
cycles and less fail on ``STATUS.overrun``, and the runs at 8 and 9 cycles
also fail their symbol checks (section 41.5).

==================  ==============  ===============  ============  ================
Spacing, cycles     Block interval  Longest period   Longest pass  ``STATUS.overrun``
==================  ==============  ===============  ============  ================
16, 8 phases        8,192           5,333            2,669         0
14                  7,168           5,354            2,678         0
12                  6,144           5,337            2,673         0
11                  5,632           5,362            2,683         0
10                  5,120           5,370            2,688         1
9                   4,608           5,321            2,665         1
8                   4,096           5,390            2,696         1
==================  ==============  ===============  ============  ================

The length does not rise steadily as the spacing falls, because it depends
on where the sample writes fall against the top's bank slots. At 16 cycles
the eight lead values give 5,331 or 5,333. At 8 cycles the overrun is set as
specified (Eddy-PIC specification, section 2.1), the final ``STATUS`` reads
``0x00000004`` and no sample is lost (``STATUS.fifo_overflow`` is 0).

42.3 Cause
==========

The paths of one pass A at three spacings are listed in the following
table, in cycles from the pass start. The pass is that of period 6 at 16
and 14 cycles and of period 8 at 8 cycles, where period 4 never ran and
pass A of period 6 had no block to respread. Reads held back are residual
reads of the drain that waited for a sample write to the same bank.

====================================  ===========  ===========  ===========
Item                                  16 cycles    14 cycles    8 cycles
====================================  ===========  ===========  ===========
despread path (``ctl_done``)          2,611        2,611        2,611
end of the respread                   2,315        2,315        2,315
drain beats in the respread, after    248, 136     248, 136     248, 136
sample writes in the respread, after  145, 22      166, 26      289, 48
reads held back in the respread,      11, 2        14, 6        27, 10
after
drain tail after the respread         354          363          381
pass                                  2,669        2,678        2,696
====================================  ===========  ===========  ===========

The despread path and the respread do not move with the spacing. Only the
drain tail grows. The residual update reads and writes the banks that the
top owns in each cycle, the same banks in which the sample FIFO writes. A
residual write goes ahead of a sample write, but a sample write goes ahead
of a residual read to the same bank (``top_smp`` and ``top_resid``, read
issue), so the more samples a pass takes in, the more of its reads wait. The pass grows by about one cycle for each read held back, 27 cycles
for 24 more reads at 8 cycles than at 16. The table's drain tail row (340
cycles and the 25-cycle flush) was measured at the real rate and covers the
16-cycle tail of 354 cycles. It does not cover the tail at faster rates.

42.4 Conclusion and proposed wording
====================================

The block rate is stated for the real rate. There, the longest period is
5,333 cycles, under the table's 5,346 and the locked bound of 5,338, so no
legal input at the real rate misses the block rate. At 14 and 11 cycles a
sample the period exceeds the table (5,354 and 5,362 cycles) but still ends
within its own block interval. At 10 cycles and less the blocks come faster than a period
can run, which section 2.1 of the specification covers with
``STATUS.overrun``. The following sentence is proposed for section 3 of the
specification, after the table.

   The table holds with samples at the real rate, one every 16 cycles.
   Sample writes take the top's bank slots ahead of the drain's residual
   reads, so samples that arrive faster lengthen the drain tail, and at the
   8-cycle spacing that the interface allows a period at F = 8 can take up
   to 5,390 cycles (run 042).

42.5 Open points
================

At 8 and 9 cycles a sample some periods never run. At 8 cycles periods 4
and 9 are missing, and at 9 cycles period 8. A period that falls due while
an earlier one still waits replaces it in ``top_seq``. Section 2.1 of the
specification says only that a late period starts when the running one
ends, and does not say that a waiting period can be dropped. The symbols of
the dropped periods' blocks are missing from the output, so these runs also
fail their symbol checks. This was not taken further.

Only ``r5_rate`` was measured, on the RTL and under Verilator. The routed
netlists and the team's simulator were not run, and no other user mix was
tried at the faster spacings. The eight slot phases were covered at 16
cycles only.
