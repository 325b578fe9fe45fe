==========================
017 Top's first sign-off
==========================

The routed top of run 015 was given the whole sign-off run, with the kit's
extra DRC rules left to the release run and a patience of 3. The function,
logic and power checks passed, and so did the clock trees. Routing, the
decks, antenna, electrical rules and slack failed, nearly all of it from the
unfinished route of run 015.

17.1 Result
===========

The checks that failed are listed in the following table with their worst
figure.

===========  ======================  ===============================================
Check        Items passed            Worst item
===========  ======================  ===============================================
routing      4 of 20                 6,011 Metal5 spacing faults, 1,834 on TopMetal1
lvs          10 of 12                77 shorts, and the engine not shown clean
antenna      0 of 1                  69 nets, ratio 432.9 against 200 on Metal5
electrical   10 of 28                slew 4.456 ns against 2.507 (slow)
slack        64 of 72                setup -1.478 ns, hold -1.970 ns (capture)
crossings    5 of 7                  829 register-port crossings not listed
drc          3 of 14                 4,840 Metal5 spacing markers, 11 rules
levels       0 of 1                  the engine's present GDS not judged
record       error                   no row for the top
===========  ======================  ===============================================

The main lines of the report were::

    FAIL  slack        64 of 72 items passed, 220 s
            fail recovery/func/slow_1p08V_125C: -0.026007 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q to u_bank.bank_data[478]$_DFF_PP0_/RESET_B; 3 of 7549 endpoints miss, by 0.06807 ns in all
            fail setup/func/slow_1p08V_125C: -1.4776 ns (at least 0), u_resid.half$_DFFE_PP0P_/Q to u_resid.window[38]$_DFF_PP0_/D; 97 of 16427 endpoints miss, by 39.97 ns in all
            fail hold/capture/slow_1p08V_125C: -1.9698 ns (at least 0), u_cfg.cross_req$_DFFE_PP0P_/Q to u_cfg.u_req_sync.stage1$_DFF_PP0_/D; 99 of 16427 endpoints miss, by 138.9 ns in all
    FAIL  antenna      0 of 1 items passed, 110 s
            fail nets: 69 nets break an antenna rule: _01994_ on Metal5 at _31428_/A1 (ratio 217.68, at most 200.00), _02031_ on Metal5 at rebuffer3682/A (ratio 432.92, at most 200.00)
    FAIL  electrical   10 of 28 items passed, 212 s
            fail slew/func/slow_1p08V_125C: 124 pins over; worst rebuffer16071/A 4.456 ns (at most 2.507), _32704_/A2 4.124 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 64 pins over; worst _31594_/Y 528.8 fF (at most 300), rebuffer2952/X 800.9 fF (at most 600)
    FAIL  lvs          10 of 12 items passed, 837 s
            fail shorts: 77 shorts: VDD [ANTENNA_1/VDD (2315.76, 3120.39)] with VSS [ANTENNA_1/VSS (2315.76, 3120.39)] with _02089_ [ANTENNA_1/A (2315.76, 3120.39)]
            error inside/eddy_engine: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    PASS  clocks       24 of 24 items passed, 504 s
    PASS  gatesim      24 of 24 items passed, 549 s
    FAIL  drc          3 of 14 items passed, 3022 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail eddy_engine: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL eddy_pic (not signed off): 22 passed; failed: crossings, routing, antenna, drc, lvs, slack, electrical, levels, record; not applicable: frozen, rebuilt, faults

The run took 50.5 minutes with ``-j 8``, 50 of them in the DRC decks. The
main rules found the routing's spacing faults on every metal, 1,040 NWell
gaps (NW.b1) in the north of the centre column and 4,096 off-grid Metal1 pin
markers (the report's cap) over ``u_engine3``. The causes of the last two
were not found in this run.

17.2 Causes and fixes
=====================

The routing, lvs shorts, antenna and electrical misses, and the setup miss
into ``u_resid.window``, follow from the congestion of run 015: wires that
the router could not finish, and wires detoured round the crowded strips.
They stand in ``signoff/pending`` until the centre column is widened.

The hold misses in the capture and shift modes run from ``u_cfg.cross_req``
in ``cfg_clk`` into the first stage of the request synchronizer in ``clk``.
In the functional mode that crossing is asynchronous and has no hold check,
but in the test modes both clocks are timed together. The tree of
``cfg_clk`` has an insertion delay of 0.7 ns and that of ``clk`` 3.2 ns, and
the flow repairs hold in the functional mode only. Either the ``cfg_clk``
tree is given the latency of ``clk``, or hold is repaired once more in the
capture mode.

The engine's own run 016 judged an earlier copy of its GDS. The GDS writer
now leaves the date out of the header, so the file was written again with
the same layout (run 016), and lvs and levels here do not accept it until
the engine's run is repeated.

The crossings that failed are the register port's held word, which crosses
from ``cfg_clk`` into ``clk`` while the request is synchronized, and the read
word, which crosses back while the acknowledge is synchronized. Both are now
listed as ``qualified`` crossings in ``signoff/eddy_pic.toml``, and a run of
that check alone passed all nine items::

    PASS  crossings    9 of 9 items passed, 26 s

17.3 Checks run again
=====================

The engine's gate-level simulation was run again alone after the bench's
resets were given a falling edge at the start of every run. All ten items
passed, so the engine's pending row was removed::

    FAIL  gatesim      10 of 11 items passed, 297 s
            fail pending/*: nothing fails under the pending row eddy_engine:gatesim: remove the row

Not run: the engine's whole sign-off on the present GDS, and a top that
routes.
