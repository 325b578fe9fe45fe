=========================================
028 Flat timing and own checks at F = 8
=========================================

The project's own checks were run on the routed netlists of the F = 8
layouts: the engine of run 024 and the top with run 025's repair margin
(``f7218eb``). Flat timing read the engine's netlist and parasitics from its
extra-rules run (run 026) and the top's from sign-off's slack check of
run 025, with ``read_spef -path`` for each engine copy.

28.1 Flat timing
================

Flat timing passed in func, capture and shift at both corners (36 s, one
thread a mode). Every driven net was annotated. The slacks are listed in the
following table.

==========  ================  ===========  ==========
Mode        Corner            Setup (ns)   Hold (ns)
==========  ================  ===========  ==========
func        slow_1p08V_125C   +0.117       +0.223
func        fast_1p32V_m40C   +3.005       +0.071
capture     slow_1p08V_125C   +20.455      +0.223
capture     fast_1p32V_m40C   +25.882      +0.071
shift       slow_1p08V_125C   +20.455      +0.223
shift       fast_1p32V_m40C   +25.882      +0.071
==========  ================  ===========  ==========

The insertion delays from the top's ``clk`` pin, the same in every mode,
are listed in the following table.

==========================  ========  ===============  ===============
Group                       Limit     Slow (ns)        Fast (ns)
==========================  ========  ===============  ===============
Every flop and SRAM         5.1 ns    2.948 to 3.659   1.215 to 1.524
Top trunk to engine pins    1.8 ns    1.406 to 1.627   0.577 to 0.669
Top registers and banks     4.6 ns    3.095 to 3.659   1.244 to 1.494
Inside each engine          2.8 ns    1.542 to 1.978   0.638 to 0.856
==========================  ========  ===============  ===============

28.2 Other checks
=================

The four-state reset check passed (60,000 cycles, 168,808 checks, 0
errors). The scan flush traced and flushed every chain of the routed netlists:
the engine's 12 chains of 771 flops and the top's 57 chains (44,557 flops
in all), with no fault. The targets script passed: the engine at 52.18%, both channels
37.8 um, and the IR drop 0.035% and 0.063%, 0.098% in all, from runs 026
and 025 (the top's figure is that of the layout before its last routed
repair).
