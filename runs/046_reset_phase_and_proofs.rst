==========================================
046 Reset phase, period registers, proofs
==========================================

The top's seed-0 mutant draw of release 1.1.1 left top mutants 17, 31 and
95 and keep 108 of the draw without the engine as changes in the first
cycles after a reset, which no document specified (design review, findings
Q15 and Q18). The Eddy-PIC interface now gives every output during and
after each reset, the register port's earliest acknowledge after each reset
and the value of every register read after it (section 1.4), and the
specification gives the least length of a period (section 3). The bench
checks both. The RTL is unchanged. Top 95 and keep 108 are now caught, and
the top's control draw reaches 14 of 20, its bar. Sign-off's own proofs at
the top were read for every survivor, and they decided none of them at
patience 3 or 10.

The bench runs were made in the working tree at ``f72a707`` and
``adeda52`` (``tb/run_bench.sh``, Verilator, 4 to 6 jobs beside other runs),
and the mutant draw at ``5b86877`` with the committed configuration
(``signoff run signoff/eddy_pic.toml --only bench,coverage,mutants -j 6``).

46.1 Reset trials
=================

The four reset runs end with 42 trials each: the core reset alone, the
controller reset alone and both together, each with a read of seven
register kinds held through the reset and raised in the first ``cfg_clk``
cycle after it (verification plan, section 3). Every output is checked in
every cycle until the acknowledge, which must come no earlier than the
interface's edge and no more than two ``cfg_clk`` cycles later.

A first version changed the resets and the request at a clock edge. In
Verilator the counting of the following edges then raced with the design's
own registers, and the predicted edge came out one ``cfg_clk`` cycle late or
early from trial to trial. A probe bound into the top showed the design
itself exactly on the rule: ``core_rst_n`` rises at clk edge 2,
``req_seen`` at edge 4 and ``cross_ack`` at edge 5 after a core reset held
over a request. The trials now move the resets and the request 1.013 ns
after an edge, an odd number of picoseconds, which no edge of the other
clock can meet.

On the RTL every trial of the four runs acknowledged exactly at the
predicted edge, in Verilator and in the team's simulator
(``tb/run_bench.sh --simulator``)::

    reset phase: 42 trials of each reset alone and both together
    BENCH PASS

46.2 Survivors answered
=======================

The hand patches of ``tests/cases/mutants`` were run with
``scripts/mutant_check.sh`` from the simulator's random start and from all
ones. The results are listed in the following table.

==================  =====================  ===========================================================
Patch               Runs                   Result
==================  =====================  ===========================================================
``top95``           the four reset runs    every run fails from both starts: ``cfg_ack for the read
                                           of 0x001 held through core reset rose 20.000 ns before its
                                           earliest cfg_clk edge``
``keep108``         ``workload``           fails from both starts: ``PERIOD_LAST is 4913 before
                                           period 0, which is the first to run``
``period_half``     ``workload``           fails from both starts: ``PERIOD_LAST is 2602 before
                                           period 2, but period 1 started 7425 cycles earlier and
                                           takes at least 4096``
``top31``           all twelve             every run passes (``--survives``)
``top17``           the four reset runs    every run passes (``--survives``)
``top27``           all twelve             every run passes (``--survives``)
==================  =====================  ===========================================================

``period_half`` is a hand patch that halves both period registers, written
to see the least-length check fail. Top 31 files a bank read under bank b
XOR 2, which a ``LATENCY_b`` read shows only within the 7 cycles in which
engine 0's first segment after a reset returns. The interface now says that
``LATENCY_b`` keeps its reset value until the first read of bank b has
returned, but neither the cycle of the first bank read after a pass start
nor its bank is a port-level figure, so no bench read can be aimed at that
window. Top 17 delays engine 1's reset by one cycle and changes no top
port. ``scripts/mutant_ports.sh`` on top 3, 19 and 29 with the new bench
gave every top and engine output equal to the RTL's in all twelve runs.

46.3 Mutant draw
================

The top's seed-0 draw with the new bench, at ``5b86877``::

    PASS  bench        16 of 16 items passed, 127 s
            note: the runs took 67 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 144 s
    FAIL  mutants      1 of 3 items passed, 1304 s
            fail pending/control: nothing fails under the pending row eddy_pic:mutants:control: remove the row
            fail all: 76.667 % (at least 85), 23 of 30 caught (4 others proved equivalent)

Top 95 is caught by ``reset_cfg``, and the control figure is 14 of 20
(70%), on its bar, so its pending row was removed. The draw over all
modules keeps its seven survivors, 3, 14, 17, 19, 27, 29 and 31. Coverage is
99.34% of lines and 98.39% of branches. The bench runs took 67 s in all,
against 61 s in run 044, with the 168 reset trials added and other runs beside them on the machine.

46.4 Sign-off's proofs at the top
=================================

Every survivor's ``proofN.log`` in sign-off's mutant folder is empty, in
run 044 and here, and so are those of the four mutants proved equivalent.
Each ``proofN.log.cmd`` limits the proof to 20 CPU seconds
(``prlimit --cpu=20``), and each ``spreadN.log.cmd``, the analysis that sets
aside RAM and test-pin mutants, to 82. A draw with ``patience = 10`` in a
copy of the configuration (``build/pat112``, 1,377 s) wrote the same limits
and gave the same 23 of 30 and 13 of 20 with the same survivors, so the
patience does not reach these proofs.

The processes of the draw were sampled once a second. Every survivor's
proof ran to its limit, 18 to 20 CPU seconds with about 470 MB, and was
stopped before it printed a line. The set-aside analysis ran to its limit on
top 14, 31, 90 and 97 and printed nothing on the others. On top 107 it found
a difference in frame 17, so that survivor can't be set aside.

The proof of sign-off's unchanged top netlist (``proof.blif``) against
itself, with sign-off's own proof command, was stopped by the 20-second
limit after 26.6 s with nothing printed. Without the limit it ended in
8 minutes 27 s, 498 CPU seconds and 649 MB::

    Networks are equivalent.  Time =   181.15 sec

A proof of the top therefore needs about 25 times the time that sign-off
gives it, and no survivor of the top was decided by sign-off at patience
3 or 10. The top keeps ``patience = 3``, with this reason in its
configuration, so CI's time does not change. The draw at patience 10 took
1,377 s against 1,304 s at 3 (section 46.3) under a similar load and
decided no proof. The pending row of the draw over all modules starts with
``tool:`` and names the project's own checks that stand in:
``scripts/mutant_proof.sh`` (top 14 equivalent), ``scripts/mutant_ports.sh``
(top 3, 19 and 29 equal at every port) and ``scripts/mutant_check.sh
--survives`` (top 27, never read). A port-level bench can reach at most
24 of 30 in this draw.

46.5 Not run
============

The engine's draw was not run again here; the engine's bench runs gain only
the period reads of the workload. The routed netlists and sign-off's gate
simulation ran the new bench in the release run (run 047), not here.
