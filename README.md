# Eddy-PIC

Eddy-PIC is a four-antenna space-time rake receiver with two-stage parallel
interference cancellation for one WCDMA uplink sector, in IHP SG13G2 at
122.88 MHz. The top, `eddy_pic`, holds eight 512x64 sample banks, the
crossbar, the residual update, the covariance and solver, and the sequencer.
Four copies of one hardened engine, `eddy_engine`, despread, combine, decide
and respread for two users of four fingers each (`FINGERS` = 8), so the
block serves eight users.

![The top routed: four mirrored engines at the corners, two bank stacks around the crossbar channel in the centre column](doc/images/eddy_pic_routed.png)

The specification is `doc/spec.rst` and the ports and registers are in
`doc/interface.rst`. For chip integration, the floorplan and the derivation
of its sizes are in `doc/floorplan.rst`, the engine's port budgets and the
insertion split in `doc/budgets.rst`, and the block's ports, clock entry,
resets and supplies in `doc/integration.rst`. The design review table is
`doc/design_review.rst`, the verification plan `doc/verification.rst`, and
the reference model is described in `doc/model.rst`. Every run that decided
something has a record in `runs/`.

## Status

Release 1.0.1 is tagged `v1.0.1` (section Release 1.0.1 below). It keeps
the RTL and both layouts of release 1.0 and adds checks and records only.
Both levels are signed off at `FINGERS` = 8 on the engine outline and die of
runs 024 and 025, and the hand-off views are built and read back (run 035).

- **Sign-off.** `make signoff` in a fresh clone ends SIGNOFF PASS at both
  levels, with the die-area goals, and so does `signoff run --release`. Each
  level's whole run with the kit's extra rules passed on the same GDS
  (runs 026 and 030).
- **Flat timing** of both levels with their extracted parasitics passes in
  every mode at both corners (func setup +0.117 ns, hold +0.071 ns), and so
  do the insertion delay through both levels, the scan flush of every chain
  of the routed netlists, the four-state reset check and the targets script
  (runs 028 and 035).
- **RTL freeze** is declared again at `cd2ffe2` (the `FINGERS` change),
  the last commit that changed `rtl/`; nothing under `rtl/` has changed
  since. The frozen outlines are the engine's 1,420.80 x 1,840.86 um and
  the die's 4,056.96 x 3,734.64 um (15.15 mm2), and the locked limits hold
  them as `die_area_um2` goals.
- The engine routes at 52.2% of its core (target 52% within 1 point).
  Its ring SRAMs stand beside the ports and the state SRAM at mid-height,
  so the drain to the ports is 712 um long instead of 2,689 (run 024).
- The design is about 2.4 times the planned cell count: the engine has
  38,800 cells and the top 36,900 (runs 000 and 024), broken down by unit
  in run 034.
- Open weaknesses:
  - The top's mutant draw at seed 3 catches 23 of 30 over all mutants,
    below its bar of 26, because its seven survivors change no output of
    any bench run. Every survivor of the draws at seeds 0, 2 and 3 has a
    check or a written reason (design review, section 3; run 031).
  - The top's draw at seed 0 varies between runs on the same RTL and bench.
    A draw that holds the `seg_s` mutant gives one control mutant less, and
    the logs do not show why it is drawn (run 031).
  - The top's DRC sees each engine only as its 47 TopMetal1 straps and the
    pins and adjoining metal of its east edge, and its LVS only as its 401
    pins and 47 straps. The engines' inner shapes and the metal along their
    other edges were never checked together with the top's, so the merged
    GDS was never checked flat (run 032).
  - The constraints set no maximum transition. Top data slews reach 2.0 ns
    at the slow corner, and the layout tool times the slow corner without
    sign-off's 1.12 capacitance scale, which the 0.45 ns repair margin
    covers (run 033). The flow and sign-off also read different copies of
    the cell library.
  - Each engine's 3,316 flops behind no clock gate keep clocking through
    the idle cycles of every period, about 20 of its 33.5 mW (run 034).
  - About 300 um at the north end of the centre column is sparsely used
    (run 025).
  - Density was never checked, since neither level has metal fill.

## Targets and results

The targets are the specification's; each figure names the run that made it
(records in `runs/`; the layout runs use the flow files as committed with
them). Figures of the `FINGERS` = 12 layout are not repeated here.

| Target | Limit | Result | Run |
|---|---|---|---|
| Block rate, cycles for both stages of a block | 8,192 | 5,324 (`FIGURE block_cycles`), RTL and routed netlists | bench `test=workload`; 027, 035 |
| Bank read latency, cycles | at most 8, equal for all banks | 5, spread 0, RTL and routed netlists | bench `test=workload`; 027, 035 |
| Engine sign-off setup and hold slack, extracted | 0 | +0.419 ns, +0.090 ns | 026, 030 |
| Top setup and hold slack, sign-off's slack check | 0 | +0.232 ns, +0.087 ns | 025, 030 |
| Router violations, DRC, LVS, antennas | 0 | 0 and passed at both levels, with the extra rules too | 026, 030 |
| Engine utilization | 52% within 1 point | 52.2% routed, 50.6% placed | 024, 030 |
| Channels between engines | at most 40 um | 37.8 um | 025, 030 |
| Static IR drop | 1.5% engine, 1.2% top, 3% in all | 0.035%, 0.063% | 030 |
| Flat setup and hold slack, both levels extracted, all modes | 0 | +0.117 ns (func, slow), +0.071 ns (fast) | 028, 030 |
| Insertion delay through both levels | 5.1 ns | 2.95 to 3.66 ns (slow), 1.22 to 1.52 ns (fast) | 028, 030 |
| Insertion delay, top trunk, top registers and banks, inside the engine | 1.8, 4.6, 2.8 ns | 1.41 to 1.63, 3.10 to 3.66, 1.54 to 1.98 ns (slow) | 028, 030 |
| Scan chains | about 1,000 flops, flushed | engine 12 of 771, top 57; all flushed on the routed netlists | 028, 030 |
| Mutants, all and control, seed 0 | 85% of 30, 70% of 20 | top 86.7%, 80%; engine 96.7%, 95% (seeds 2 and 3 in run 031) | 031, 035 |
| Coverage, lines and branches | 90% | top 99.3%, 97.9%; engine 99.0%, 96.6% | 035 |
| Power, typical, over the workload | none | 184 mW, engines in (32.7 mW each) | 035 |

## Release 1.0.1

Release 1.0.1 is tagged `v1.0.1`. Its design is that of release 1.0: the
RTL of `cd2ffe2` and the same GDS files (`31cbe920...` and `048fa9bd...`).
What changed is the bench and its cases, the hand-off read-back, the locked
limits with the die-area goals, and the records:

- The bench answers the surviving mutants of three draws at each level
  (run 031). The top's control figure is 16 of 20 in every draw, and each
  survivor that no check catches has a written reason in the design review,
  section 3. The workload now ends with a register sweep and a core reset,
  which lowers its average power (run 035, section 2).
- The read-back holds every LEF pin and each open layer of both levels to
  its GDS, and its deliberate miss now includes a moved pin and a TopMetal1
  shape that the LEF leaves out (run 032).
- Slews and the layout tool's correlation with sign-off are measured, with
  limits proposed for the next layout (run 033), and area and power are
  broken down by unit, with targets proposed for the next release
  (run 034). Nothing in the flow changed.

Run 035 records what signed it off, in a fresh clone of `0638b5f`; the
commits after it change only `README.md` and `runs/`.

| Run | Result |
|---|---|
| `make signoff` | SIGNOFF PASS at both levels, with the die-area goals, all own scripts pass, 49 minutes after a 3-minute layout build |
| `signoff run signoff/NAME.toml --release` | SIGNOFF PASS at both levels, the same figures and mutant draws |
| `make handoff`, `make check-handoff-bad` | 24 files of both levels, read-back PASS with the pin and metal step, model against flat within 21 ps of 50 ps; the five damaged copies each fail |
| `scripts/netlist_bench.sh` | PASS on the routed netlists, 5,324 cycles a block, latency 5, spread 0 |

Open in this release: the top's draw at seed 3 misses the bar over all
mutants, and the other weaknesses listed under Status. Metal fill and
density, the seal ring and the kit's checks over the merged chip stay with
chip integration, as at release 1.0.

## Release 1.0

Release 1.0 is commit `fd2c2d0`: the RTL of `cd2ffe2`, the layouts of runs
024 and 025 (GDS sha256 `31cbe920...` for `eddy_engine`, `048fa9bd...` for
`eddy_pic`) and the bench of run 029. Run 030 records what signed it off,
in a fresh clone:

| Run | Result |
|---|---|
| `make signoff` | SIGNOFF PASS at both levels, all own scripts pass, 50 minutes after a 3-minute layout build |
| `signoff run signoff/NAME.toml --release` | SIGNOFF PASS at both levels |
| extra-rules runs on the same GDS | SIGNOFF PASS, 862 rules: engine run 026, top run 030 |
| `make handoff` and its read-back | 24 files of both levels, read-back PASS, model against flat within 21 ps of a 50 ps tolerance |

To build the hand-off views, run `make signoff` and then `make handoff`.
The views land in `build/handoff`, one folder a level, with `MANIFEST.txt`
naming each file, its checksum, the script that wrote it and the commit.
`scripts/check_handoff.sh` reads them back. The floorplan note, the
integration notes and the budgets in `doc/` go with them.

The release closes both levels' sign-off, the extra rules, flat timing and
insertion through both levels, the scan flush, the reset check, the
targets, the netlist bench, the hand-off views and their read-back, and the
notes. Metal fill and density, the seal ring and the kit's checks over the
merged chip stay open, because they belong to chip integration (integration
notes, section 5). The weaknesses listed under Status stay open too.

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
| `tb/run_gate_checks.sh` | every bench run with the top's clock gate checks bound in (`tb/run_bench.sh --check`), then a copy with a deliberate miss |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `python3 model/review.py` | the design-review demonstrations on the model |
| `make place-engine`, `make place-top` | the layout flow through detailed placement |
| `make signoff` | both levels to GDS, the sign-off command on each, then the own scripts |
| `make own-checks` | the own scripts alone, on the routed netlists and sign-off's exports |
| `scripts/scan_flush.sh`, `scripts/reset_xcheck.sh` | scan flush of the placed netlists (routed ones with `ENGINE_NETLIST` and `TOP_NETLIST`), four-state reset check |
| `scripts/flat_timing.sh`, `python3 scripts/targets.py` | flat timing and insertion delay across both levels, utilization, channels and IR sum |
| `make ci-flow` | the CI part of the flow |
| `signoff run signoff/NAME.extra.toml --out build/signoff/NAME.extra` | a whole run with the kit's extra rules, on the GDS to be released |
| `scripts/netlist_bench.sh` | the bench on the routed netlists of both levels (`--bad` adds a deliberate miss) |
| `make handoff`, `make check-handoff-bad` | the hand-off views of both levels and their read-back, and its deliberate miss |
| `python3 scripts/record_signoff.py REPORT` | writes a run's figures into `runs/signoff.csv` |
| `scripts/slew_report.sh` | data and clock-tree slews of both layouts, and the layout tool's slack against sign-off's (run 033) |
| `scripts/unit_report.py`, `scripts/idle_probe.sh` | cells, flops, area and power by unit, and the engines' idle cycles in the workload (run 034) |
| `scripts/state_probe.sh` | the state SRAM's busiest load in a despread of the workload and the preload's length, failing at 75% (run 036) |
