# Eddy-PIC

Eddy-PIC is a four-antenna space-time rake receiver with two-stage parallel
interference cancellation for one WCDMA uplink sector, in IHP SG13G2 at
122.88 MHz. The top, `eddy_pic`, holds eight 512x64 sample banks, the
crossbar, the residual update, the covariance and solver, and the sequencer.
Four copies of one hardened engine, `eddy_engine`, despread, combine, decide
and respread for three users of four fingers each, so the block serves
twelve users.

![The top routed: four mirrored engines at the corners, two bank stacks around the crossbar channel in the centre column](doc/images/eddy_pic_routed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the integration notes, with the engine's port
budgets and the floorplan's derivation, are in `doc/integration.rst`. The
design review table is `doc/design_review.rst`, the verification plan
`doc/verification.rst`, and the reference model is described in
`doc/model.rst`. Every run that decided something has a record in `runs/`.

## Status

Both levels are **signed off** by the project's sign-off command:
`signoff run` ends SIGNOFF PASS for `eddy_engine` (run 019) and for
`eddy_pic` (run 020), with nothing pending, and so does the release run of
each (`--release`, run 022). The DRC runs the kit's main rules. A release
of over 10,000 cells leaves the extra rules out, and the density rules were
not run, since neither level has metal fill.

- **RTL freeze.** The RTL is frozen at commit `cfddadc`; no later commit
  changes a file under `rtl/`. At 52% engine utilization the engine's
  outline is 1,506.24 x 2,147.04 um and the die 4,227.84 x 4,347.00 um. The
  engine placed at 46.9% and routed at 48.4%. The die is 240 um wider than
  the utilization alone would give, because the top's centre column is
  sized for routing (run 018). Coverage, at 90% of lines and branches, runs
  in CI at both levels.
- The RTL of both levels matches the bit-exact reference model in every one
  of the twelve bench runs, in Verilator and in the four-state simulator,
  also from random start states.
- Flat timing of both levels with each level's extracted parasitics passes
  in every mode at both corners, and so does the insertion delay through
  both levels (run 021).
- `make signoff` rebuilds both levels from a clean checkout to GDS, runs
  both whole sign-off runs and then the own scripts (scan flush, reset
  check, flat timing, targets). In a fresh clone it ended with every step
  passed in 63 minutes, with the figures of runs 019 and 020 (run 021).
- The design is about 2.7 times the planned size (run 000): the engine has
  44,700 cells against 16,000, and the top 37,000 against 15,000.
- Open weakness: the top's mutant control figure sits exactly on its bar.
  Each of its ten survivors is listed with its reason in runs 008 and 020.

## Targets and results

The targets are the specification's; each figure names the run that made it
(records in `runs/`; the layout runs use the flow files as committed with
them).

| Target | Limit | Result | Run |
|---|---|---|---|
| Block rate, cycles for both stages of a block | 8,192 | 7,387 (`FIGURE block_cycles`) | bench `test=workload`, 020 |
| Bank read latency, cycles | at most 8, equal for all banks | 5, spread 0 | bench `test=workload`, 020 |
| Engine sign-off setup and hold slack, extracted | 0 | +0.599 ns, +0.068 ns | 019 |
| Top sign-off setup and hold slack, extracted, engines by their views | 0 | +0.428 ns, +0.094 ns | 020 |
| Flat setup and hold slack, both levels extracted, all modes | 0 | +0.179 ns (func, slow), +0.054 ns (fast) | 021 |
| Router violations, DRC, LVS, antennas | 0 | 0 and passed at both levels | 019, 020 |
| Insertion delay through both levels | 5.1 ns | 2.49 to 3.10 ns (slow) | 021 |
| Insertion delay, top trunk to the engine clock pins | 1.8 ns | 1.06 to 1.23 ns (slow) | 021 |
| Insertion delay, inside the engine | 2.8 ns | 1.43 to 1.83 ns (slow) | 021 |
| Insertion delay, top registers and banks | 4.6 ns | 2.55 to 3.10 ns (slow) | 021 |
| Engine utilization | 52% | 48.4% routed (band 47 to 57%) | 021 |
| Channels between engines | at most 40 um | 37.8 um | 021 |
| Static IR drop | 1.5% engine, 1.2% top, 3% in all | 0.046%, 0.048%, 0.094% | 019, 020, 021 |
| Scan chains | about 1,000 flops, flushed | engine 969, top 933 at most; every chain of the routed netlists flushed | 021 |
| Mutants, all and control | 85% of 30, 70% of 20 | top 86.7%, 70%; engine 100%, 95% | 020, 019 |
| Coverage, lines and branches | 90% | top 99.3%, 97.9%; engine 99.0%, 96.6% | 020, 019 |
| Power, typical | none | 224 mW, engines in (41.2 mW each) | 020 |

## Required tools

`signoff` (the project's sign-off command) judges every level, and only
SIGNOFF PASS counts as signed off. Synthesis, place and route, simulation and
equivalence use the tools listed with their versions in `tools/README.rst`,
which also says which tool runs each step. Verilator, OpenROAD, Yosys and
KLayout come from the machine's installation, and Python 3 with NumPy and
pytest runs the model.

## Use

The test command, which CI runs through `.ci/run`, is

    scripts/ci.sh

It runs the model's tests, holds the committed cases to a fresh generation,
runs `signoff run --only lock,design,bench,coverage,mutants` at both levels,
takes the engine through synthesis and global placement with its
equivalence proof and floorplan check, and runs `signoff run --early` on
both levels. It ends with a line of passed and failed steps. Other commands:

| Command | What it does |
|---|---|
| `tb/run_bench.sh` | every bench run in Verilator (`--simulator` for the four-state simulator) |
| `tb/run_engine_tb.sh` | the engine alone against the model's engine vectors |
| `tb/run_top_unit_tb.sh` | solver, residual update and register crossing of the top |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `python3 model/review.py` | the design-review demonstrations on the model |
| `make place-engine`, `make place-top` | the layout flow through detailed placement |
| `make signoff` | both levels to GDS, the sign-off command on each, then the own scripts |
| `make own-checks` | the own scripts alone, on the routed netlists and sign-off's exports |
| `scripts/scan_flush.sh`, `scripts/reset_xcheck.sh` | scan flush of the placed netlists (routed ones with `ENGINE_NETLIST` and `TOP_NETLIST`), four-state reset check |
| `scripts/flat_timing.sh`, `python3 scripts/targets.py` | flat timing and insertion delay across both levels, utilization, channels and IR sum |
| `make ci-flow` | the CI part of the flow |
