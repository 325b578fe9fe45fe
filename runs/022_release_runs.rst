=======================
022 Release runs and CI
=======================

Both levels were given the sign-off command's release run (``--release``,
in which nothing may be open), the engine first and then the top, on the
layouts of runs 019 and 020 with ``-j 12``. Both passed::

    SIGNOFF PASS eddy_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS eddy_pic: 31 passed; not applicable: frozen, rebuilt, faults

Each report states ``release: true``, and the figures equal those of runs
019 and 020. The engine's run took 11.5 minutes and the top's about 25. In
a release of over 10,000 cells the kit's extra DRC rules are left out, so
both levels were checked with the main rules, as in the earlier runs. The
density rules were not run, since neither level has metal fill. The top's
LVS and DRC take the engine as a black box, on the strength of the engine's
own passing run on the same GDS.

The CI entry, ``.ci/run``, was run on a fresh clone of ``4b19060`` with an
empty home folder. All ten steps passed in 1,025 s on this machine::

    ci: 10 passed, 0 failed
