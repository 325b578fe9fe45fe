===============================
007 Early sign-off of both DEFs
===============================

The placed DEF of each level was given to ``signoff run --early``. The first
engine run could not read the DEF, and the constraints then failed on two
counts. The top passes.

7.1 Cause and fix
=================

Sign-off reads layouts with the platform's technology LEF, which lacks the
generated via rule of the kit's own LEF for TopVia1::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

Both levels are now built from the platform's technology and cell LEFs, and
from its SRAM LEFs where it has them. The placement figures did not change.

Every ``set_case_analysis`` needed a written reason. Each line now carries
one, in both SDCs.

7.2 Result
==========

The verdicts are listed in the following table.

===========  ==========  ===========  ===========  ==============
Level        sdc         constrained  exceptions   Verdict
===========  ==========  ===========  ===========  ==============
eddy_engine  fail        pass         pass         FAIL
eddy_pic     pass        pass         pass         PARTIAL
===========  ==========  ===========  ===========  ==============

The engine's ``sdc`` check fails only because ``signoff/eddy_engine.toml``
has no ``[[timing.port]]`` entries, so its budgets, drivers and loads are
held to nothing::

    fail input_delay/func: bank_rsp_data[0], ... no [[timing.port]] gives input_ns
    fail driver/func: ... driven by sg13g2_buf_4, and no [[timing.port]] gives its driver

The entries follow from ``doc/integration.rst`` and are proposed for that
file. Taps, slack and routing were not judged by these early runs.
