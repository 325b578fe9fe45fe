==========================================
013 Early sign-off with the engine budgets
==========================================

The engine's port budgets were added to ``signoff/eddy_engine.toml`` as
``[[timing.port]]`` entries, which run 007 had found missing, and both levels
were given to the early sign-off again after run 012.

13.1 Entries
============

The entries follow the budgets of ``doc/integration.rst``, section 1.2, and
are listed in the following table.

================================  ==============  =============  =============  ==============
Ports                             Modes           Input          Output         Driver, load
================================  ==============  =============  =============  ==============
All                               func            0.0 to 2.0 ns  0.0 to 2.0 ns  buf_4, 20 fF
``regen_ready``, ``sym_ready``    func            0.0 to 4.0 ns
All                               capture, shift  0 to 25%       0 to 25%       buf_4, 20 fF
================================  ==============  =============  =============  ==============

The percentages are of the 40 ns period of the test modes.

13.2 Result
===========

Both levels end in a partial verdict with nothing failed, as listed in the
following table. The engine was read from ``build/eddy_engine/placed.def``
and the top from ``build/eddy_pic/synth.v``.

===========  ========  ===========  ==========  ==========  =========
Level        sdc       constrained  exceptions  lock        Verdict
===========  ========  ===========  ==========  ==========  =========
eddy_engine  29 of 29  26 of 26     3 of 3      2 of 2      PARTIAL
eddy_pic     30 of 30  26 of 26     3 of 3      2 of 2      PARTIAL
===========  ========  ===========  ==========  ==========  =========

The early run judges constraints with ideal clocks and no parasitics. Slack,
clocks, electrical rules and routing were not judged, and the top's early
run has no taps to judge.
