=====================
044 Release 1.1.1
=====================

Release 1.1.1 changes no RTL, constraint or layout script of release 1.1,
and both GDS files come out byte for byte those of run 039. It adds
sign-off's timing views of the engine on each corner's capacitance scale
(run 040), the gate checkers and probes in CI, the register crossing probe
(design review, finding Q3), a measurement of the period against the sample
rate (run 042), the kit's main DRC rules over the merged top GDS (run 043)
and the analysis of every mutant survivor of the top's seed-0 draw (design
review, sections 3 and 5). The bench of release 1.1 is unchanged.

Sign-off and the own scripts ran in a fresh clone of ``51cb1b4``
(``build`` a link to an empty folder) at 8 threads. The merged DRC of run
043 ran beside them on three cores for the whole time, and the mutant
draws of section 44.6 ran beside the first half of ``make signoff``.

44.1 Clean build and sign-off
=============================

``make signoff`` rebuilt both levels from the committed files, ran both
whole sign-off runs and the own scripts in 57.2 minutes, and ended with
exit 0::

    SIGNOFF PASS eddy_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN eddy_pic (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults
    scan flush summary: engine PASS, top PASS
    reset x-check good: PASS (1 s)
    FLAT TIMING PASS: eddy_pic
    CLOCK SLEW PASS: every clock pin at most 0.25 ns, build/clock_slew/summary.txt
    TARGETS PASS

The top's verdict is open on its mutant draw alone, 23 of 30 and 13 of 20
at seed 0, which stands in ``signoff/pending`` with its reasons (section
44.6). The GDS files have sha256 prefixes ``90a9d835`` for the engine and
``c145addc`` for the top, those of run 039. The lock check is not
applicable, since the locked limits no longer hold a bench. The figures
against those of release 1.1 are listed in the following table.

=========================================  ===============  ===============  ===============  ===============
Figure                                     Engine, 1.1      Engine, 1.1.1    Top, 1.1         Top, 1.1.1
=========================================  ===============  ===============  ===============  ===============
Setup slack, slow (ns)                     +0.617           +0.617           +0.146           +0.146
Hold slack, fast (ns)                      +0.029           +0.029           +0.040           +0.040
Router violations, DRC markers             0, 0             0, 0             0, 0             0, 0
IR drop                                    0.031%           0.031%           0.060%           0.060%
Power, typical, workload (mW)              16.16            16.16            110.23           110.23
Placed cells                               44,131           44,131           59,741           59,741
Cell area (um2)                            856,088          856,088          1,003,684        1,003,684
Flops                                      8,091            8,091            7,557            7,557
Coverage, lines and branches               99.1%, 97.7%     99.1%, 97.7%     99.3%, 98.4%     99.3%, 98.4%
Mutants, all and control, seed 0           96.7%, 85%       96.7%, 85%       76.7%, 65%       76.7%, 65%
``FIGURE`` block, latency, spread          5333, 5, 0       5333, 5, 0       5333, 5, 0       5333, 5, 0
=========================================  ===============  ===============  ===============  ===============

The top's sign-off now reads the engine's fast view timed on the
extraction times 0.88, as sign-off times that corner (run 040), and its
slacks equal those of run 039.

The bench runs took 22.3 s in all at the engine and 42.1 s at the top,
over sign-off's 40 s, with the merged DRC and a mutant analysis on six
cores beside it. Run again alone with ``-j 1`` (``--only design,bench``,
``build/so_top_bench1`` in the clone), with only the merged DRC's two
runs beside it, the top's runs took 61 s in all. The bench and its cases
are those of release 1.1, so its runs are over sign-off's 40 s on this
machine whatever the load, and none was shortened, since every run of the
release 1.1 bench stays.

44.2 Own scripts
================

All 12 engine chains and 57 top chains flushed on the routed netlists
(8,091 and 39,921 flops). The four-state reset check ran 60,000 cycles with
168,808 checks and 0 errors. Flat timing of both levels with their
extracted parasitics passed in func, capture and shift at both corners,
with func setup +0.171 ns and hold +0.029 ns, on the engine's final netlist
and SPEF files as sign-off exported them. The insertion delay from the
top's ``clk`` pin equals that of run 039, section 39.2, in every group (slow
3.104 to 4.081 ns against 5.10). The worst clock-tree pin is the top's
``clkbuf_2_2__f__01431_/A`` at 0.176 ns and the engine's
``clkbuf_2_1__f__00229_/A`` at 0.169 ns, both at the slow corner. The
engine's utilization is 51.74%, both channels are 37.80 um, and the IR drop
of both levels is 0.091%.

44.3 Release runs
=================

``signoff run signoff/eddy_engine.extra.toml --release`` ended ``SIGNOFF
PASS eddy_engine: 29 passed`` in 17.4 minutes, with ``release: true`` in
its report and the figures of section 44.1.
``signoff run signoff/eddy_pic.extra.toml --release`` ended in 33.2
minutes with::

    FAIL  mutants      0 of 2 items passed, 1980 s
    SIGNOFF FAIL eddy_pic (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

A release allows no open item, so the top's open mutant draw fails it, as
in run 039. Every other check passed with the figures of section 44.1, but
the top's power of 110.227 mW, which ``scripts/record_signoff.py`` wrote
into ``runs/signoff.csv`` in place of run 039's 110.225 mW. The engine's
figures there did not change. The top's bench runs took 59 s in all here,
with CI and the merged DRC beside it.

44.4 Netlists and probes
========================

``scripts/netlist_bench.sh`` ran the bench's workload on the routed
netlists of both levels and passed in 117 s with ``FIGURE`` 5333, 5 and 0.
``scripts/pass_end_stall.sh --netlist`` passed the locked runs
``backpressure`` and ``symbol_drop`` on the same netlists. In every engine
a symbol word was held against a low ``sym_ready`` at the rise of
``ctl_done`` and through 163 to 166 idle cycles (``backpressure``) and 8,916
(``symbol_drop``) after it, and then handed over.

``scripts/crossing_probe.sh --netlist`` ran ``tests/cases/crossing`` on the
routed netlists and passed::

    PROBE crossing pair 1 phase 2.110 gap 17 strobe 4 copy_end - finger 0x00000100
    FIGURE crossing_fastest_gap_cycles 17
    FIGURE crossing_pairs 7
    CROSSING PASS

Seven write pairs reached engine 0 at gaps of 17 to 20 cycles after a
``COMMIT``, against a copy of 8 cycles, and every symbol and read-back was
bit-exact (design review, finding Q3).

44.5 Hand-off views
===================

``make handoff`` built the 24 files of both levels in 129 s, with
``MANIFEST.txt`` naming commit ``51cb1b41e8cc`` and a clean tree, and its
read-back passed. The models were written one corner a run, each from its
SPEF on that corner's scale, and the fast model's note gives the scale of
0.88. Model against flat is listed in the following excerpt, in ps, flat
slack less model slack::

    corner            check                ports  worst_ps  port
    slow_1p08V_125C   clock-to-output min    123       8.5  scan_out[13]
    fast_1p32V_m40C   clock-to-output min    123       5.7  scan_out[12]
    model against flat: PASS

No figure is further than 8.5 ps from flat, against the tolerance of 50 ps.
``make check-handoff-bad`` failed each of the five damaged copies (LEFs,
GDS, SPEF and SDC) as it should.


44.6 Mutant draws
=================

The seed-0 draws are those of the sign-off runs in section 44.1. The draws
at seeds 2 and 3 and the top's draw with the engine kept out ran in the
working tree on commits from ``2ab1bfb`` to ``51cb1b4``, which change no
RTL, bench or case of the release, with ``signoff run signoff/NAME.toml --only
design,bench,coverage,mutants -j N --seed S``, each with its own ``--out``
under ``build``. The figures are listed in the following table beside those
of release 1.0.1 (run 031), whose bench was smaller and RTL older. The
bars are 26 of 30 over all mutants and 14 of 20 in control logic.

=======  ====  ===============  ===============  ===============  ===============
Level    Seed  All, 1.0.1       Control, 1.0.1   All, 1.1.1       Control, 1.1.1
=======  ====  ===============  ===============  ===============  ===============
engine   0     29 of 30         19 of 20         29 of 30         17 of 20
engine   2     28 of 30         17 of 20         29 of 30         16 of 20
engine   3     29 of 30         18 of 20         27 of 30         16 of 20
top      0     26 of 30         16 of 20         23 of 30         13 of 20
top      2     26 of 30         16 of 20         24 of 30         16 of 20
top      3     23 of 30         16 of 20         22 of 30         15 of 20
=======  ====  ===============  ===============  ===============  ===============

The engine's draws meet both bars at every seed. The top's draws miss the
bar over all mutants at every seed and the control bar at seed 0 only. At
seeds 2 and 3 most of the top's survivors again lie in the engines' RTL
and hold a gate open or change a register before its first load::

    survivor 16 (all): rtl/eddy_engine.sv:194: u_engine1.u_weight.active inverted in '!weight_active', in the logic of u_engine1.u_seq.units_idle
    survivor 108 (control): rtl/eddy_engine.sv:194: '!desp_active' stuck at 1, in the logic of u_engine3.u_seq.units_idle
    survivor 105 (control): rtl/eng_combine.sv:220: u_engine1.u_combine.m0_dpcch is never reset

These survivors of seeds 2 and 3 were not put in by hand, and their reasons
are not shown.

The draw with the engine kept out (``signoff/eddy_pic.top_draw.toml``,
seed 0, ``build/so_top_keep``) caught 27 of 30 and 12 of 20, as in run 039,
since the bench has not changed. The aim of 14 of 20 is not met. Four of
its eight control survivors were analysed before under other numbers, and
the other four were put in by hand (``keep99.patch`` to ``keep108.patch``)
on ``51cb1b4``::

    survivor 99 (control): rtl/top_solve.sv:751: '~start' stuck at 1, in the logic of u_solve.wb_valid
    survivor 100 (control): rtl/top_solve.sv:429: u_solve.div_prep inverted as the condition of 'div_p3 <= ...'
    survivor 107 (control): rtl/top_bank.sv:46: u_bank.g_bank[6].u_gate.enable stuck at 1
    survivor 108 (control): rtl/top_seq.sv:85: u_seq.primed stuck at 1 in 'primed <= 1'b1;', in the logic of u_seq.primed

``scripts/mutant_check.sh --survives`` passed all twelve runs on each from
both starts. ``scripts/mutant_ports.sh`` found every output equal in all
twelve runs for 99, 100 and 107, and found keep 108 different::

    top ports differ in 1 of 12 runs, engine ports in 12 (keep108)
    mutant ports: FAIL, outputs differ

Keep 108 runs a period 4095 before period 0, so ``PERIOD_LAST`` and
``PERIOD_MAX`` read a length in ``workload`` before period 0 has ended,
which the bench's bounds allow. A read of both registers before period 0
ends, expecting 0, would catch it. It was not added, because the bench was
fixed for this release's sign-off run (design review, section 3 and
finding Q18).

44.7 Merged GDS
===============

The kit's main DRC rules ran over the merged top GDS of this build, with
the engines' full layouts, in 2.8 hours (run 043). No marker lies in the
top's, the engines' or the standard cells' shapes. The only markers, 32 of
``metal1_pin_Offgrid``, lie in the kit's SRAM bit-line driver cell, whose
Metal1 pin box starts 1 nm off the 5 nm grid in the kit's GDS. The check
now sets exactly that rule in that cell apart with its reason, and judged
again on the same marker databases it passes. The damaged copy failed it
with M2.b at the moved piece (run 043, section 43.3).

44.8 CI and older releases
==========================

``.ci/run`` ran in a fresh clone of ``dba891b`` with an empty home folder,
``CI=true`` and ``CI_CORES=4``, beside the release runs and the merged DRC,
and ended with ``ci: 22 passed, 0 failed`` in 46.3 minutes. The gate
checkers, the strobe, state and pass-end probes and the crossing probe each
passed on the RTL, and each deliberate miss failed as it should (1 to 2
minutes a step). The top's sign-off step took 30.0 minutes of it and reads
the open mutant draw from the pending list.

Both older releases stay buildable. Clones checked out at ``v1.1``
(``d029a82``) and ``v1.0.1`` (``52bc68c``) rebuilt both levels with ``make
layouts`` in 5.5 and 3.1 minutes, and their GDS files were byte for byte
those of runs 039 (``90a9d835``, ``c145addc``) and 035 (``31cbe920``,
``048fa9bd``).

44.9 Not run
============

The kit's extra rules were not run again, because both GDS files are byte
for byte those on which run 039, section 39.11, passed the deck's 862
rules. LVS of the merged GDS, density and metal fill were not run. The
survivors of the draws at seeds 2 and 3 were not put in by hand. The bench
was not run on a quiet machine to measure its time.
