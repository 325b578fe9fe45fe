===================================
027 Workload on the routed netlists
===================================

The sustained workload was run on the routed netlists of both levels by
``scripts/netlist_bench.sh`` (``--jobs 1 --bad workload``), at ``fafafc6``
for the engine and ``f7218eb`` for the top. The top's netlist holds the four
engines as instances of ``eddy_engine``, whose routed netlist was read
beside it. Cells came from the slow Liberty, the SRAMs from the kit's
behavioural models, and the bench was the same as the RTL's, with the cases
of ``cd2ffe2``.

27.1 Result
===========

The run matched the model on every symbol and printed::

    FIGURE block_cycles 5324
    FIGURE bank_latency_cycles 5
    FIGURE bank_latency_spread_cycles 0

These equal the RTL's figures in both simulators. The netlists' sha256
prefixes were ``0e16c1f3`` (engine) and ``9d664cfd`` (top).

=============================  =============
Step                           Time
=============================  =============
Build in Verilator             633 s
Workload run                   82 s
Deliberate miss (``--bad``)    89 s
=============================  =============

The deliberate miss changed one expected symbol word. The run failed on that
word alone, as it must, and the script then passed.

27.2 Not run
============

Only the workload was run on these netlists, in Verilator only and from one
random start state. The other eleven runs and the four-state simulator were
not run on them.
