==================================
004 Engine budgets of the readies
==================================

The top RTL forms ``regen_ready`` in ``top_resid`` from the ``regen_valid``
outputs of all four engines, and the engines' ``sym_ready`` in ``top_sym``
from their ``sym_valid``. Neither is registered, so the 2.0 ns budget of a
registered port does not hold for them. Both inputs now have 4.0 ns in the
engine's SDC (derivation in ``doc/integration.rst``), and the engine was
synthesized and placed again.

=========================  =========  =========
Figure                     Run 002    Run 004
=========================  =========  =========
Cells at synthesis         44,779     44,665
WNS, detailed (ns)         +0.344     +0.521
TNS, detailed (ns)         0.00       0.00
Utilization                85.0%      85.0%
=========================  =========  =========

The worst path after detailed placement runs from
``u_ring.u_sram_hi.u_mem`` to ``u_ring.b_data[54]`` with 0.521 ns of slack.
``make ci-flow`` took 26 s for synthesis, layout and checks, and the proof
took 13 s. It still fails in the floorplan check on utilization and chain
length. The abstract (LEF and three Liberty views) was written from this
placement.
