=====================
Eddy-PIC budgets
=====================

The engine, ``eddy_engine``, is signed off on its own and then stands in the
top, ``eddy_pic``, as a block with its abstract and timing views. Each level
is therefore timed against budgets at the boundary between the two, at the
engine's ports and in the clock's insertion delay. The top's own port
budgets are given in the Eddy-PIC integration notes, section 1, and the
floorplan behind the figures below in the Eddy-PIC floorplan note.

1 Engine port budgets
=====================

1.1 Derivation
--------------

Every engine port is timed on ``clk`` against the mean clock arrival at the
engine's registers. On the other side of each port stands one of the top's
ingress or return registers (Eddy-PIC specification, section 5.1), placed
in the crossbar channel beside the engine's port edge. A top-to-engine path
therefore spends the following at the slow corner, with 5% derates.

==============================================  ========
Item                                            ns
==============================================  ========
Clock to output of the top's register           0.45
Wire from the channel to the engine pin         0.60
Skew between the top's and the engine's trees   0.50
Sum                                             1.55
Budget                                          2.00
==============================================  ========

The clock-to-output figure is that of ``sg13g2_dfrbpq_1`` at 40 fF and a
0.1 ns clock slew (0.41 ns) with the late derate. The wire item was set for
a route of 600 um on Metal3 and Metal4 with one repeater. The engine's
ports now span 620 um at the north end of its crossbar edge (Eddy-PIC
floorplan note, section 2.3), and the 0.45 ns between the sum and the
budget covers the further 20 um. The skew share is the 0.5 ns reserve of
the insertion budget (section 2). An engine-to-top path spends the same
wire and skew and the top register's setup time (about 0.2 ns), so the
output budget is also 2.0 ns. The engine then has 5.89 ns for the logic
behind each input (8.138 ns less the budget and 0.25 ns of uncertainty).

``regen_ready`` and ``sym_ready`` are not registered in the top. They are
formed in ``top_resid`` and ``top_sym`` from the valid outputs of all four
engines, so the path runs from one engine's register into the centre column
and back into every engine. Those two inputs get 4.0 ns, which leaves the
top 2.0 ns beyond a registered port for the round trip and the join.

1.2 Budgets
-----------

The engine's budgets in ``constraints/eddy_engine.sdc`` are listed in the
following table, by group of ports. The registered inputs are ``rst_n``,
``eng_id``, ``ctl_*`` (but ``ctl_done``), ``rinv_*``, ``bank_rsp_*``,
``reg_valid``, ``reg_write``, ``reg_addr`` and ``reg_wdata``. The joined
inputs are ``regen_ready`` and ``sym_ready``. The outputs are all other
ports but the test ports (``test_mode``, ``scan_en``, ``scan_in`` and
``scan_out``). Minimum delays are 0 on every port.

===================  =========  ==========  ===========
Group                Direction  func        test modes
===================  =========  ==========  ===========
Registered inputs    in         2.0 ns      25%
Joined inputs        in         4.0 ns      25%
Outputs              out        2.0 ns      25%
Test inputs          in         25%         25%
Test outputs         out        25%         25%
===================  =========  ==========  ===========

In the test modes the period is 40 ns, so 25% is 10 ns.

Every engine output is driven by an ``sg13g2_buf_4`` at its pin. The top's
wire from an engine pin into the centre column reaches 0.2 pF, ten times the
20 fF of the budget, and the smallest buffer gave a 1.3 ns slew on it.

2 Insertion delay
=================

2.1 Split between the levels
----------------------------

The insertion delay from the top's ``clk`` pin to any flop or SRAM is
limited to 5.1 ns (Eddy-PIC specification, section 7.1). It is split as
listed in the following table.

==============================================  ========  ==========================================
Sinks                                           Limit     Counted from
==============================================  ========  ==========================================
Engine ``clk`` pins (the top's trunk)           1.8 ns    the top's ``clk`` pin
Engine registers and SRAMs (the engine's tree)  2.8 ns    the engine's ``clk`` pin
Top registers and banks                         4.6 ns    the top's ``clk`` pin
Reserve                                         0.5 ns
Every flop and SRAM                             5.1 ns    the top's ``clk`` pin
==============================================  ========  ==========================================

The engine's views carry its tree as the clock pin's clock tree path arcs,
and the top's tree balances its own registers and the banks against the
engines' registers. The top's registers and banks therefore share the
4.6 ns of the trunk and the engine's tree, not the trunk's 1.8 ns alone. A
bank clocked within the trunk's 1.8 ns would stand about 1.3 ns ahead of
the registers that drive its inputs, which would cost every write and
address path that much of its setup margin. The reserve is the skew share
of the engine's port budgets (section 1.1).

The flat timing of both levels, which ``make signoff`` runs after the
sign-off command, holds every group of the table to its limit at the slow
and the fast corner, each engine's tree counted from that engine's ``clk``
pin.

2.2 Figures
-----------

The insertion delays of the layout, from the flat timing of both levels
(run 028), are listed in the following table. The bank clock pins are the
layout tool's figures from the top's final stage.

==============================================  ==========  ================  ================
Sinks                                           Limit       Slow, ns          Fast, ns
==============================================  ==========  ================  ================
Engine ``clk`` pins                             1.8 ns      1.41 to 1.63      0.58 to 0.67
Engine registers and SRAMs, within the engine   2.8 ns      1.54 to 1.98      0.64 to 0.86
Bank clock pins                                 4.6 ns      3.40 to 3.53      not timed
Top registers and banks                         4.6 ns      3.10 to 3.66      1.24 to 1.49
Every flop and SRAM                             5.1 ns      2.95 to 3.66      1.22 to 1.52
==============================================  ==========  ================  ================

