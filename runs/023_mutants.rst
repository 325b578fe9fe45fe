===========================
023 Mutants at FINGERS = 8
===========================

The mutant check was run at both levels on ``cd2ffe2``, which sets
``FINGERS`` to 8 and regenerates the cases, with ``--only mutants -j 6``
and seed 0. The draw moved with the new RTL and cases. At the top, three
mutants that the F = 12 cases caught now survive, and the figure over all
mutants fell below its bar. One bench check was added, which kills one of
them. The design was not changed.

23.1 Figures
============

The figures before and after the new check are listed in the following
table. The bars are 85% of 30 and 70% of 20.

=========  =================  =================  ==================  ===================
Level      All, F = 12        Control, F = 12    All, F = 8          All, with the check
=========  =================  =================  ==================  ===================
eddy_pic   26 of 30 (86.7%)   14 of 20 (70%)     24 of 30 (80%)      25 of 30 (83.3%)
engine     30 of 30           19 of 20           28 of 30 (93.3%)    28 of 30 (93.3%)
=========  =================  =================  ==================  ===================

The F = 12 figures are those of runs 020 and 019. The control figures at
F = 8 are 14 of 20 at the top and 19 of 20 in the engine, before and after
the check. The top's mutant check therefore still fails on all mutants, one
short of its bar, and its control figure sits exactly on the bar. The
engine's check passes. The top's runs took 17.2 and 18.1 minutes, the
engine's 3.1 and 3.8. The bench with the check passed every run in
Verilator and in the four-state simulator (``tb/run_bench.sh`` with and
without ``--simulator``), and the sign-off design and bench checks passed.

23.2 Check added
================

Top mutant 1 holds ``ctl_pass_b`` at 1 in engine 3's drop logic, so the
engine sets ``STATUS.symbol_drop`` when its queue lacks room at the start of
a pass A, where nothing is dropped. At F = 12 the backpressure case showed
it. The F = 8 case holds its stall across a pass B instead, and in the
``symbol_drop`` run the only pass A that finds the queue short is followed by
a real drop in the same period, so the flag ended as expected.

The interface sets the flag only as a user's stage 2 starts, which is in
pass B. In the drop run the bench now reads every engine's ``STATUS`` 48
sample lines before each period near the stall and again 8 lines after the
period starts, and fails if a flag rises between the two. Pass A lasts over
2,500 cycles, so the second read ends more than 100 lines before pass B can
start, and a read that ends outside its window fails the run. On the
sign-off's own mutant netlist with mutant 1 switched on, the run failed
with::

    BENCH FAIL: STATUS.symbol_drop of engine 3 rose in pass A of period 6, where no block is dropped

The same check also failed on a copy of the RTL outside the repository with
the flag taken at every pass start in all four engines, in both simulators.
The sign-off run with the check lists mutant 1 as caught by ``symbol_drop``.

23.3 Survivors that need new cases
==================================

Each run of the top was repeated on the sign-off's mutant netlist with each
survivor switched on, and the ports (``sym_valid``, ``sym_data`` and
``scan_out`` at every ``clk`` edge, ``cfg_ack`` and ``cfg_rdata`` at every
``cfg_clk`` edge) were compared with the same run without it. Two
survivors change what a port shows, but no present case lets the bench
judge them.

==========================================  ==========================================================
Survivor (top)                              What a case must give
==========================================  ==========================================================
8: ``reg_wdata[1]`` inverted in engine 0's  a drop in engine 0. In ``symbol_drop`` only engines 1 and 3
``symbol_drop`` clear                       drop, so engine 0's write-1-to-clear is never tried. With
                                            the stall of that case lengthened from 18,000 to 24,000
                                            cycles (a scratch copy of ``params.hex``), all four
                                            engines dropped, the run passed without the mutant, and
                                            with it failed on ``STATUS.symbol_drop of engine 0
                                            cleared by writing 0``
90: bit 3 inverted in the period count      an independent check of ``PERIOD_LAST`` on a period
                                            whose length has bit 3 set. The mutant reads 8 cycles
                                            short there, as in ``workload``, ``backpressure`` and
                                            ``symbol_drop`` (``PERIOD_MAX`` 5,316 against 5,324).
                                            Only ``r5_slot`` checks ``PERIOD_LAST`` against the due
                                            times, and its periods of 5,073 cycles have bit 3 clear
==========================================  ==========================================================

In the engine, survivor 29 (bit 92 of ``d_rec`` stuck at 0 where the despread
selects a finger's ``warm`` bit) reads user 0's bit for finger 1. From the
RTL, a case in which the two users of one engine turn warm in different
periods, with finger 1 on user 1, would show it in the symbols. This was
not simulated.

23.4 States the specification defines that no port shows
========================================================

Three top survivors and one engine survivor leave a register out of the
core reset that the specification says clears every core register. They
are top 17 (stage 2 of engine 1's reset synchronizer), top 29
(``start_state`` of engine 0's code generator), top 95 (stage 1 of the
request synchronizer) and engine 26 (``frame_mod``). The bench can see them
only by reading those registers inside the design. The sign-off's bench
rules forbid that, and its mutant and netlist builds flatten the design
into one module, where a reference such as ``dut.u_cfg.u_req_sync.stage1``
does not resolve, so every build of the bench would fail. No check was
added for them.

Their port traces over all twelve runs are the same as without the
mutant, except top 95. With a request held across a core reset
(``reset_core`` with ``+pending_access``) it returns the acknowledge one
``cfg_clk`` cycle sooner. The interface gives no latency for that case, so
no port check follows from the specification.

23.5 Reasons kept
=================

The remaining survivors keep the reasons of runs 008 and 020, which were
written at F = 12. Each was compared again over all twelve runs at F = 8,
and every port trace is the same as without the mutant. They are listed
in the following table under their new numbers.

====================================================  =====================================
Survivor                                              Reason
====================================================  =====================================
top 7: bit 64 of ``tail_c`` stuck at 0 in engine      run 008 (bit 4 of one DPCCH sum)
0's DPCCH decision sums
top 17: stage 2 of engine 1's reset synchronizer      run 020, and section 23.4
never reset
top 18: clock inverted at one clock gate              run 008
top 29: ``start_state`` never reset                   run 008, and section 23.4
top 92: ``pass_b`` stuck at 1 for ``c2_neg``          run 008 (``c2_neg`` loaded at the end
                                                      of pass A)
top 95: request synchronizer stage 1 never reset      run 008, and section 23.4
top 97: ``pass_a_start`` inverted for ``cleared``     run 008
top 104: ``last_issue`` stuck at 0 in the solver      run 008 (solver held in its broadcast
                                                      state)
top 107: ``hold_wdata`` load condition stuck at 1     run 008
engine 26: ``frame_mod`` never reset                  an idle user's count goes only into
                                                      its own unused record, and the
                                                      user's frame start sets it to 0
engine 97: ``fetch_beta`` taken in a pass-start       run 008
cycle
====================================================  =====================================

Survivors 100 and 105 of run 020 are no longer among the survivors. The
``seg_s == 32`` mutant is not drawn at F = 8, and the solver's
``last_issue`` mutant is now number 104.

23.6 Not run
============

The engine's survivor 29 was not simulated against a case that would show
it. Survivors 8 and 90 were tried only on scratch copies, not with new
cases from the model, and the longer stall was checked against mutant 8
alone. Coverage and the whole sign-off were not run at F = 8 here.

23.7 New cases for survivors 8 and 90
=====================================

Two cases were changed in ``ddb8ad4`` and the cases regenerated. The
``symbol_drop`` stall now lasts 24,000 cycles instead of 18,000, and all
four engines drop at least one user block (2, 3, 1 and 2 blocks). In
``r5_slot`` a second user of engine 0 (SF 64, one finger) lengthens each
period from 5,073 to 5,080 cycles.

Mutant 90 inverts bit 3 of the period counter's next value in every cycle,
not only at the start of pass A. The count then reads right after an odd
number of cycles and has bit 3 inverted after an even number. This is why
the odd periods of the old ``r5_slot`` hid it and the 5,324-cycle periods of
``workload`` read 5,316. A first try with five fingers on one user gave
5,081-cycle periods, which are odd, and the sign-off run on that draft
still listed mutant 90 as a survivor. On a copy of the RTL outside the
repository with the same change, the final ``r5_slot`` read 5,072 and failed
with::

    BENCH FAIL: STATUS.overrun is 1, but period 5 fell due 5077 cycles after period 4 started, which took 5072

The mutant check was then run on the top with the committed cases
(``--only mutants -j 6``, seed 0). The figures are listed in the following
table.

=========  ====================  ====================  ====================
Draw       Before the change     Draft cases           ``ddb8ad4``
=========  ====================  ====================  ====================
All        25 of 30 (83.3%)      26 of 30 (86.7%)      26 of 30 (86.7%)
Control    14 of 20 (70%)        14 of 20 (70%)        14 of 20 (70%)
=========  ====================  ====================  ====================

The ``symbol_drop`` run catches mutant 8, and ``r5_slot`` catches mutant 90.
The figure over all mutants now passes its bar. The control figure did not
rise, because the draw of the last run holds one mutant that the two
earlier runs did not list. It is number 100, ``seg_s == 6'd32`` stuck at 0
in the despread sequencer (``rtl/eng_seq.sv``, line 376), which was
survivor 100 of run 020 at F = 12. Every later control mutant moved up by
one number (``last_issue`` is now 105, ``hold_wdata`` 108, and the mutant set
aside is 109). The RTL was the same in all three runs. What brought mutant
100 back into the draw was not found. The control survivors are now 92,
95, 97, 100, 105 and 108, and the figure still sits exactly on its bar.

Each mutant run took about 17.5 minutes. Every run of the bench passed in
Verilator and in the four-state simulator, and the workload still prints
``block_cycles 5324``, ``bank_latency_cycles 5`` and
``bank_latency_spread_cycles 0``. The generator's tests and the check that
the committed cases equal a fresh generation passed. Mutant 100 was not
compared over the runs with and without it, and no case was written for
it. The longer stall makes the ``symbol_drop`` case 128,400 cycles long
instead of 122,400. The model's case list still gives the old stall and
length, and the design review still names an 18,000-cycle stall.
