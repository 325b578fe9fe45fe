==================================================
021 Flat timing of both levels and make signoff
==================================================

The routed top of run 020 was timed flat with both levels' netlists and
parasitics as sign-off exported them, and ``make signoff`` was run in clean
checkouts of the repository.

21.1 Flat timing
================

The first flat run of the top failed its own annotation check: 217,942
drivers had no parasitics. In OpenSTA each further ``read_spef -corner
-path`` into a corner replaced the parasitics read before, so only the last
engine stayed annotated. The single-engine runs had not shown it. The
layout tool adds each file to the corner's parasitics, so the timing now
runs in it through ``tools/timer.sh``, single-threaded, 38 s for the three
modes side by side. Every driver of a signal net is annotated.

The results at both corners are listed in the following table. The capture
and shift modes time every clock at 40 ns.

=========  ======  =============  ============  =============  ============
Mode       Check   Slow (ns)      Fast (ns)     Failing ends   Result
=========  ======  =============  ============  =============  ============
func       setup   +0.179         +3.007        0              ok
func       hold    +0.252         +0.054        0              ok
capture    setup   +20.700        +26.043       0              ok
capture    hold    +0.252         +0.054        0              ok
shift      setup   +20.700        +26.043       0              ok
shift      hold    +0.253         +0.054        0              ok
=========  ======  =============  ============  =============  ============

Flat setup is 0.25 ns tighter than the top's sign-off run, which times the
engines by their Liberty views, and the worst hold lies inside the engine
(the engine alone reads the same +0.054 ns).

21.2 Insertion delay
====================

The insertion delays from the top's ``clk`` pin through both levels are
listed in the following table, the same in all three modes.

==============================  =======  ===============  ===============  =========
Sinks                           Count    Slow (ns)        Fast (ns)        Limit
==============================  =======  ===============  ===============  =========
Every flop and SRAM             53,992   2.487 to 3.104   1.009 to 1.255   5.1 ns
Engine ``clk`` pins             4        1.061 to 1.225   0.422 to 0.485   1.8 ns
Top registers and banks         7,480    2.549 to 3.104   1.018 to 1.249   4.6 ns
Inside each engine              11,628   1.427 to 1.832   0.587 to 0.770   2.8 ns
==============================  =======  ===============  ===============  =========

The first run counted the banks with the engines' clock pins against the
trunk's 1.8 ns and failed at 3.017 ns. The banks are balanced against the
registers that drive them, which the tree clocks as late as the engines'
own registers, so the specification now gives the top's registers and
banks the trunk's and the engine tree's 4.6 ns together. With
``TRUNK_LIMIT_NS=0.1`` both the trunk and the registers' group fail.

21.3 make signoff in a clean checkout
=====================================

``make signoff`` was run in a fresh clone of ``93a8fe7``, with an empty
build folder. It synthesized and laid out both levels, and ran both whole
sign-off runs, which passed and matched the recorded figures::

    SIGNOFF PASS eddy_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS eddy_pic: 31 passed; not applicable: frozen, rebuilt, faults

The scan flush of the routed netlists (12 engine chains, 57 top chains) and
the four-state reset check passed. The flat timing of that commit was the
OpenSTA version of section 21.1, and the run was stopped there after 66
minutes. Its largest process took 9.6 GB.

``make signoff`` was then run in a fresh clone of ``9780daa``, which holds
the flat timing of section 21.1, and ended with exit status 0 after 63
minutes. Both whole runs passed as above, with the same setup and hold
slack (+0.599 and +0.068 ns in the engine, +0.428 and +0.094 ns at the top)
and the same flat timing, and every own script passed::

    scan flush summary: engine PASS, top PASS
    reset x-check good: PASS (2 s)
    FLAT TIMING PASS: eddy_pic
    TARGETS PASS

The layouts are rebuilt exactly from the committed files: the clean
checkouts gave the figures of runs 019 and 020.
