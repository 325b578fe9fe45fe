==================================
008 Mutants at both levels
==================================

The first mutant run at the top level, once every bench run passed, missed
both bars. Better checks in the bench and two regenerated cases brought both
levels over them. The design was not changed.

8.1 Figures
===========

The sign-off mutant check's figures before and after are listed in the
following table (``signoff run ... --only mutants``, seed 0).

=========  ===================  ===================  ===================  ===================
Level      All, before          Control, before      All, after           Control, after
=========  ===================  ===================  ===================  ===================
eddy_pic   25 of 30 (83.3%)     13 of 20 (65%)       27 of 30 (90%)       14 of 20 (70%)
engine     26 of 30             19 of 20             30 of 30             19 of 20
=========  ===================  ===================  ===================  ===================

The bars are 85% of 30 and 70% of 20. Coverage, run with the same
configurations, passed at both levels (lines and branches at 90% or more). The top's control figure sits exactly
on its bar, so one more survivor there fails it. The top's run takes about
16 minutes on 8 cores and the engine's about 3.

8.2 Survivors answered
======================

``ctl_pass_b`` stuck at 1 in engine 3's drop logic is caught by the
backpressure case, which now fills engine 3's queue exactly with three SF 8
users and ends a stall just after pass A starts. The inverted write-1-to-
clear of ``STATUS.symbol_drop`` is caught by the ``symbol_drop`` run. A
period counter that restarts at 8 is caught by the ``r5_slot`` run, which
spaces samples so that two periods fall due just before and just after the
end that ``PERIOD_LAST`` predicts, and requires ``STATUS.overrun`` to agree.
In the engine, lost positive saturation of the weights is caught by
``r1_parity``, which now writes the least loading and the largest shift.

8.3 Survivors left
==================

The survivors below change nothing that a port can show in these runs, or
nothing that the interface pins. Each is listed with its reason.

==========================================  ==========================================================
Mutant (top level)                          Reason
==========================================  ==========================================================
bit 4 of one DPCCH sum stuck at 0           changes only a non-pilot DPCCH decision within about 16
                                            weight units of zero; no case makes one
clock inverted at one clock gate            the flops load half a cycle early from inputs that are
                                            stable through the cycle; cycle-based simulation can't
                                            show it
``start_state`` never reset                 a code slot is loaded at a frame start before any read
``c2_neg`` loaded at the end of pass A      only the pass-A respread reads it, about 350 cycles
                                            before the despread ends
request synchronizer stage 1 never reset    raises a request held across a core reset one cycle
                                            sooner; the interface gives no exact latency
``cleared`` updated outside pass A          every change is undone by the next pass A's rules
solver held in its broadcast state          repeats the same 16 terms until the next pass start
``hold_wdata`` follows ``cfg_wdata``        the controller holds the data until ``cfg_ack``
``~start`` stuck at 1 in ``wb_valid``       not analysed in simulation; from the RTL the solver's
                                            pipeline is empty at a pass start
==========================================  ==========================================================

In the engine, ``fetch_beta`` taken in a pass-start cycle survives, because
no segment fetch starts in that cycle.
