=======================================
003 Engine equivalence, no answer first
=======================================

The first proof of the placed, scan-stitched engine netlist against the RTL
ended without an answer (exit 2), so ``make ci-flow`` failed.

::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a
    relation used up its share at 450 s; no-proof no relation between the
    registers was found; name the reset, which may be rst_n=0

The reference names x values (out-of-range reads in ``u_seq``,
``u_combine``, ``u_chest`` and ``u_respread``), and some registers take no
reset. The job was changed to start from two cycles of ``rst_n`` at 0, to
let an x of the reference take any value, and to choose the values of
unreset registers after the reset.

=====================================  ==========  ===========
Job                                    Result      Time
=====================================  ==========  ===========
Free registers, no reset               exit 2      450 s
Free registers, reset, x free          exit 2      497 s
Registers paired by name               exit 2      37 s
Free registers, reset, x don't care,   exit 0      13 s
unreset registers chosen after reset
=====================================  ==========  ===========

Pairing by name failed because some register names of the netlist have no
twin in the reference. On a copy of the netlist in which one
``sg13g2_and2_1`` was made an ``sg13g2_or2_1``, the final job gave no proof
(exit 2 after 488 s), so the check fails on a faulty netlist. Note that the
relaxed job leaves glitches and the crossing rules unchecked, as the
engine has one clock.
