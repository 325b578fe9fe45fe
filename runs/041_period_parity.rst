==========================================
041 Period lengths for top survivor 90
==========================================

Control mutant 90 of the top's seed-0 draw inverts bit 3 of the period
count's next value, so ``PERIOD_LAST`` and ``PERIOD_MAX`` read n for a period
of odd length n and n XOR 8 for an even one. Only the due-time check holds a
length to the pass timing, and every period of ``r5_slot`` takes 5,205
cycles. A due-time run on a case whose periods are even and equal at both
sample spacings would catch it. None was found, and no case, run or check
was added. The bench and the cases were not changed.

41.1 Method
===========

Candidate cases were written with the generator's ``Scenario`` into a folder
of the build tree, not into ``tests/cases``. Each had 9 blocks and its users
started at block 1. The testbench built by ``tb/run_bench.sh --jobs 4
r5_slot`` on ``030f4d9`` ran each with ``+due_period=3``, which prints the
lengths of periods 2 to 5. Periods 2 and 4 run at the normal spacing of 16
cycles, and periods 3 and 5 at the due-time spacing of about 10 cycles.

41.2 Results
============

The printed lengths are listed in the following table. "Fingers" counts the
fingers of the busiest engine, and "least delay" is the smallest delay on
that engine.

==========================================  =======  ===========  ==========================
Users                                       Fingers  Least delay  Periods 2 to 5 (cycles)
==========================================  =======  ===========  ==========================
one, on engine 1, SF 16                     1        20           5,191 5,193 5,193 5,193
one on engine 0 and one on engine 3         2        8            5,193 5,197 5,197 5,197
as ``r5_slot``                              4        8            5,197 5,205 5,205 5,205
two on engine 0                             6        8            5,201 5,213 5,213 5,213
two on engine 0                             8        100          5,205 5,221 5,221 5,221
two on engine 0                             8        200          5,205 5,221 5,221 5,221
two on engine 0                             8        50           5,212 5,232 5,221 5,247
two on engine 0                             8        0            5,276 5,303 5,328 5,387
two on every engine                         8        60           5,205 5,226 5,221 5,239
==========================================  =======  ===========  ==========================

Period 2 is still shorter in every case, so a run with ``+due_period=3``
judges a period against a shorter one and ``+due_period=4`` is the least
that can be used. The case with a least delay of 0 also failed the
``PERIOD_MAX`` bound of 5,338 cycles.

41.3 Findings
=============

When the despread path is the longer one, a settled period takes 5,189
cycles plus 4 for every finger of the busiest engine, for SF 16 to 128, delays
up to 255, one or two users an engine and any start phase seen. Periods that started late
after an overrun took exactly as long as the others. Such a period is always
odd, so no choice of users gives the mutant an even length.

When the respread path is the longer one (8 fingers and a least delay of 50
or less), periods of even length occur, but they change by 5 to 59 cycles
from one period to the next and with the sample spacing. The residual's
read issue waits while the sample FIFO writes the same bank
(``rtl/top_resid.sv``), so the drain slows as the due-time spacing packs
more sample writes into the period. The due-time check then predicts a
period from one that ran at another spacing, and the error is larger than
its margin of 5 cycles.

Between these two, with 8 fingers and least delays from 100 to 200, the
despread path sets the length again (5,221 cycles).

41.4 Open
=========

Two ways were not tried. A case could commit a different finger count for
alternate blocks, so that pass A and pass B see different sets. This only
helps if the cost per finger differs between the passes, which was not
measured. A respread-bound case might also be judged against a period that
ran at the same dense spacing, but the due-time check spaces only the
samples of the judged period, and a check of its own would be needed. The
existing runs other than the workload and ``r5_slot`` do not print their
period lengths, and they were not measured. Sign-off was not run, because
nothing that it reads was changed.
