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
  runs, in Verilator and in the four-state simulator.
- `signoff run --only lock,design,bench,coverage,mutants` passes at both
  levels.
- Both levels are placed on their floorplans with setup met at the slow
  corner (run 012). The engine is also routed with no violation (run 011).
- The design is about 2.7 times the planned size (run 000): the engine has
  44,700 cells against 16,000, and the top 37,000 against 15,000. The die
  follows from the 52% engine utilization target and is 3,988 x 4,347 um
  instead of the plan's 3,300 x 3,250 um.
- Open: the top's clock tree and routing, GDS of both levels, and the
  whole sign-off run at both levels; the flat timing, insertion-delay and
  IR-drop scripts. The RTL is not frozen.

## Targets and results

The targets are the specification's; each figure names the run that made it
(records in `runs/`, flow files as committed in 810e278).

| Target | Limit | Result | Run |
|---|---|---|---|
| Block rate, cycles for both stages of a block | 8,192 | 7,387 (`FIGURE block_cycles`) | bench `test=workload` |
| Bank read latency, cycles | at most 8, equal for all banks | 5, spread 0 | bench `test=workload` |
| Engine WNS after detailed placement, slow corner, scan, 5% OCV, 0.25 ns uncertainty | no worse than -0.41 ns | +0.638 ns | 012 |
| Top WNS after detailed placement, same conditions | no worse than -0.41 ns | +0.738 ns | 012 |
| Engine after detailed route: WNS slow, hold slow and fast | 0 | +0.595, +0.241, +0.058 ns | 011 |
| Engine router violations | 0 | 0 | 011 |
| Engine insertion delay (slow corner, inside the engine) | 2.8 ns of 5.1 | 1.46 to 1.87 ns | 011 |
| Engine utilization | 52% | 46.9% placed, 48.4% routed | 011, 012 |
| Channels between engines | at most 40 um | 37.8 um | 012 |
| Scan chain length | about 1,000 flops | engine 969, top 933 | 012 |
| Insertion delay through both levels | 5.1 ns | not measured | |
| Static IR drop | 1.5% engine, 1.2% top | not measured | |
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
| `make ci-flow` | the CI part of the flow |
