# Eddy-PIC

Eddy-PIC is a four-antenna space-time rake receiver with two-stage parallel
interference cancellation for one WCDMA uplink sector, in IHP SG13G2 at
122.88 MHz. The top, `eddy_pic`, holds eight 512x64 sample banks, the
crossbar, the residual update, the covariance and solver, and the sequencer.
Four copies of one hardened engine, `eddy_engine`, despread, combine, decide
and respread for three users of four fingers each, so the block serves
twelve users.

![The top placed: four mirrored engines at the corners, the bank stack in the centre column](doc/images/eddy_pic_placed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the integration notes, with the engine's port
budgets and the floorplan's derivation, are in `doc/integration.rst`. The
design review table is `doc/design_review.rst`, the verification plan
`doc/verification.rst`, and the reference model is described in
`doc/model.rst`. Every run that decided something has a record in `runs/`.

## Status

The design is **not signed off**. What stands today:

- The RTL of both levels is complete at full size, with all 20 SRAMs, and
  matches the bit-exact reference model in every one of the twelve bench
  runs, in Verilator and in the four-state simulator, also from random
  start states.
- `signoff run --only lock,design,bench,coverage,mutants` passes at both
  levels, and CI runs it on every landing.
- Both levels are placed on their floorplans with setup met at the slow
  corner (run 012).
- The engine is routed, has its GDS and an abstract written from the routed
  layout, and its whole sign-off run ends SIGNOFF OPEN, open only on
  gate-level simulation (run 016), which the bench fix in 881c240 has since
  cleared (`--only gatesim`, 10 of 10). Its GDS was rewritten after that run,
  so the whole run has to be repeated.
- The top is routed and has a GDS, but its routing does not close on this
  floorplan: about 800 engine port nets per side cross an 80 um strip beside
  the banks, and 47,770 router violations remain (run 015). Its whole
  sign-off run ends SIGNOFF FAIL on routing, DRC, LVS shorts, antennas,
  electrical rules and slack (run 017). Every miss stands in
  `signoff/pending` with its figure and cause.
- The design is about 2.7 times the planned size (run 000): the engine has
  44,700 cells against 16,000, and the top 37,000 against 15,000. The die
  follows from the 52% engine utilization target and is 3,988 x 4,347 um
  instead of the plan's 3,300 x 3,250 um. The top needs a wider centre
  column (about 1,400 um, an estimate from the congestion map) to route.
- The RTL is not frozen.

## Targets and results

The targets are the specification's; each figure names the run that made it
(records in `runs/`; the layout runs use the flow files as committed with
them).

| Target | Limit | Result | Run |
|---|---|---|---|
| Block rate, cycles for both stages of a block | 8,192 | 7,387 (`FIGURE block_cycles`) | bench `test=workload`, 016 |
| Bank read latency, cycles | at most 8, equal for all banks | 5, spread 0 | bench `test=workload`, 016 |
| Engine WNS after detailed placement, slow corner, scan, 5% OCV, 0.25 ns uncertainty | no worse than -0.41 ns | +0.638 ns | 012 |
| Top WNS after detailed placement, same conditions | no worse than -0.41 ns | +0.738 ns | 012 |
| Engine sign-off setup and hold slack, extracted | 0 | +0.599 ns, +0.068 ns | 016 |
| Engine router violations, DRC, LVS | 0 | 0, passed, passed | 016 |
| Top router violations | 0 | 47,770 | 015 |
| Top sign-off setup and hold slack | 0 | -1.478 ns, -1.970 ns (capture) | 017 |
| Insertion delay, inside the engine | 2.8 ns of 5.1 | 1.46 to 1.87 ns | 011 |
| Insertion delay, top trunk to the engine clock pins and banks | 1.8 ns of 5.1 | 1.27 to 1.41 ns to the engines, 2.81 to 3.12 ns to the banks | 015 |
| Insertion delay through both levels | 5.1 ns | about 2.7 to 3.3 ns (router's estimate; the flat run is not yet made) | 015 |
| Engine utilization | 52% | 48.4% routed | 016 |
| Channels between engines | at most 40 um | 37.8 um | 012 |
| Scan chain length | about 1,000 flops | engine 969, top 933; every chain flushed | 012 |
| Static IR drop | 1.5% engine, 1.2% top | 0.046% engine, 0.11% top (on the unfinished top route) | 016, 017 |
| Mutants, all and control | 85% of 30, 70% of 20 | top 90%, 70%; engine 100%, 95% | 008 |
| Coverage, lines and branches | 90% | passed at both levels | 008 |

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
| `scripts/scan_flush.sh`, `scripts/reset_xcheck.sh` | scan flush of the placed netlists, four-state reset check |
| `scripts/flat_timing.sh`, `python3 scripts/targets.py` | flat timing and insertion delay across both levels, utilization, channels and IR sum |
| `make ci-flow` | the CI part of the flow |
