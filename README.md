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

Release 1.1.1 is tagged `v1.1.1` (section Release 1.1.1 below). Its design
is that of release 1.1, and both GDS files are byte for byte those of
run 039. It adds checks and records: sign-off's engine views on each
corner's capacitance scale, the gate checkers and probes in CI, the
register crossing probe, the merged GDS checked flat, and a reason for
every survivor of the top's mutant draw (run 044).

- **Sign-off.** `make signoff` in a fresh clone ends SIGNOFF PASS for the
  engine. The top passes every check but its mutant draw, which is open
  (SIGNOFF OPEN): the bench catches 23 of 30 and 13 of 20 at seed 0,
  against bars of 26 and 14 (run 044, section 44.6). Each survivor was put
  in by hand. Thirteen change no output that the interface defines, or only
  in the first cycles after a reset, which it leaves open, and top 90 needs
  a period of even length that no case gives, so the bars were not reached
  after three attempts (design review, findings Q12 to Q17).
- **Power and area.** An engine draws 16.16 mW against 32.74 mW, and the
  top with its four engines 110.2 mW against 184.17 mW. An engine holds
  8,091 flops and 856,088 um2 of cells. Its 44,131 placed cells miss the
  release 1.1 target of 44,000 by 131, after three attempts (run 038).
- **Timing and slews.** Both levels meet setup and hold in every mode at
  both corners with 0.5 ns data and 0.25 ns clock slew limits, sign-off
  reading the engine's fast view on the extraction times 0.88. Every clock
  pin is at most 0.176 ns (runs 040 and 044).
- **Outlines.** The engine is 1,420.80 x 1,735.02 um at 51.7% utilization
  and the die 4,056.96 x 3,522.96 um (14.29 mm2), both under the locked
  die-area goals (runs 038 and 044).
- **Bench.** The bench of release 1.1 passes unchanged on the RTL and on
  the routed netlists at 5,333 cycles a block, bank latency 5, spread 0.
  The cases hold a period to 5,338 cycles, so 5 cycles are left. The table
  holds at the real sample rate (run 042).
- **Register crossing.** Over every `cfg_clk` phase, two register
  accesses reach an engine at least 17 cycles apart, against the 8 of a
  commit's copy. Writes at that spacing after a `COMMIT` are neither lost
  nor mixed into the copied set, on the RTL and on the routed netlists
  (`scripts/crossing_probe.sh`; design review, finding Q3; run 044).
- **Merged GDS.** The kit's main DRC rules over the top GDS with the
  engines' full layouts find no marker in the project's shapes. The kit's
  1P SRAMs carry one Metal1 pin box 1 nm off the grid, which the check sets
  apart by name and the chip must waive (run 043).
- Open weaknesses:
  - The top's mutant draw misses both bars, as said above. The draws at
    seeds 2 and 3 catch 24 and 22 of 30, and the draw that keeps the
    engine's modules out catches 12 of 20 control mutants (run 044,
    section 44.6).
  - The bench holds `PERIOD_LAST` and `PERIOD_MAX` only to bounds, so a
    period run before period 0 passes it (design review, finding Q18).
  - The engine's placed cells are 131 over the target (run 038).
  - The top's bench runs take 61 s in all on this machine, over sign-off's
    40 s, with the bench of release 1.1 unchanged (run 044, section 44.1).
  - The gate checkers and the probes run outside sign-off, because
    sign-off's mutant draws flatten the engine. CI runs them on the RTL,
    each beside its deliberate miss (verification plan, section 4).
  - LVS of the merged GDS has not been run, and density was never
    checked, since neither level has metal fill.
  - When blocks come faster than a period runs, as at 8 or 9 cycles a
    sample, a waiting period is replaced, the blocks before and of it
    send nothing and every later block is despread with stale code
    states, so its symbols are wrong (run 045; design review, finding
    Q11).

## Targets and results

The targets are the specification's; each figure names the run that made it
(records in `runs/`). Release 1.1.1 has the design of release 1.1, and
run 044 reproduced every figure below that names it. The release 1.1
targets of the specification, section 1.2, are listed first.

| Target | Limit | Release 1.0.1 | Release 1.1 | Run |
|---|---|---|---|---|
| Engine power, typical, workload | 24 mW | 32.74 mW | 16.16 mW | 039, 044 |
| Top power with four engines | 150 mW | 184.17 mW | 110.2 mW | 039, 044 |
| Engine cells placed, without fill | 44,000 | 46,924 | 44,131 (missed) | 038, 039, 044 |
| Engine flops | 8,200 | 9,252 | 8,091 | 039, 044 |
| Engine cell area | 870,000 um2 | 944,473 um2 | 856,088 um2 | 039, 044 |
| Block cycles, bank latency, spread | 8,192; equal, at most 8; 0 | 5,324, 5, 0 | 5,333, 5, 0, RTL and routed netlists | 039, 044 |

The requirements' targets are listed in the following table, for releases 1.1 and 1.1.1.

| Target | Limit | Result | Run |
|---|---|---|---|
| Engine sign-off setup and hold slack, extracted | 0 | +0.617 ns, +0.029 ns | 039, 044 |
| Top setup and hold slack, sign-off's slack check | 0 | +0.146 ns, +0.040 ns, also with the engine's fast view on the extraction times 0.88 | 039, 040, 044 |
| Data and clock slew, every mode and corner | 0.5 ns, 0.25 ns | at most 0.457 ns (039) and 0.176 ns (039, 044) | 039, 044 |
| Router violations, DRC, LVS, antennas | 0 | 0 and passed at both levels (039, 044), with the extra rules too (039) | 039, 044 |
| Engine utilization | 52% within 1 point | 51.7% routed | 038, 039, 044 |
| Channels between engines | at most 40 um | 37.8 um | 039, 044 |
| Static IR drop | 1.5% engine, 1.2% top, 3% in all | 0.031%, 0.060% | 039, 044 |
| Flat setup and hold slack, both levels extracted, all modes | 0 | +0.171 ns (func, slow), +0.029 ns (fast) | 039, 044 |
| Insertion delay through both levels | 5.1 ns | 3.10 to 4.08 ns (slow), 1.28 to 1.65 ns (fast) | 039, 044 |
| Insertion delay, top trunk, top registers and banks, inside the engine | 1.8, 4.6, 2.8 ns | 1.42 to 1.61, 3.38 to 4.08, 1.68 to 2.10 ns (slow) | 039, 044 |
| Scan chains | about 1,000 flops, flushed | engine 12 of 675, top 8 of 934 and 1 of 85; all flushed on the routed netlists | 039, 044 |
| Mutants, all and control, seed 0 | 85% of 30, 70% of 20 | engine 96.7%, 85%; top 76.7%, 65% (open) | 039, 044 |
| Coverage, lines and branches | 90% | top 99.3%, 98.4%; engine 99.1%, 97.7% | 039, 044 |

## Release 1.1.1

Release 1.1.1 is tagged `v1.1.1`. Its RTL, constraints and layout scripts
are those of release 1.1, and a fresh clone builds both GDS files byte for
byte those of run 039 (`90a9d835...` and `c145addc...`). What changed is
checks, views and records:

- Sign-off reads the engine's timing views on each corner's capacitance
  scale (1.12, 1.00 and 0.88), written one corner a run, with the scale in
  each view's comment. The top's synthesis and layout read the views that
  release 1.1 was closed against, so that its layout stays as it was
  (run 040; integration notes, section 6).
- CI runs the gate checkers, the strobe, state and pass-end probes and the
  register crossing probe on the RTL, each beside its deliberate miss.
- `scripts/crossing_probe.sh` drives register writes at the crossing's
  fastest phase against a commit's copy (design review, finding Q3).
- `make check-merged-drc` runs the kit's main DRC rules over the merged
  top GDS (below, and run 043).
- Every survivor of the top's seed-0 mutant draw, and four of the draw that
  keeps the engine out, was put into a copy of the RTL by hand
  (`tests/cases/mutants`), run through the bench, and either proved
  equivalent or compared with the RTL at every port (design review,
  section 3, and findings Q12 to Q18). The sample rate at which the cycle
  table holds is measured in run 042.

`make check-merged-drc` runs the kit's main DRC rules, the 590 that
sign-off runs on each level, over the top's hand-off GDS with the four
engines' full layouts in place (`MERGED_GDS`, by default
`build/handoff/eddy_pic/eddy_pic.gds`). Sign-off's DRC of the top sees each
engine only by its abstract, so this is the check of the shapes where the
top's wiring meets an engine. It runs the rules in two KLayout runs side
by side, both in deep mode, which reads every shape of the merged GDS, and
writes a marker database for each and `summary.txt` to
`build/merged_drc/good`. It fails on any marker, a missing deck or GDS, an
engine cell without its layout, a crash, a time-out or a summary it cannot
read. `make check-merged-drc-bad` moves one top Metal2 piece into an
engine, 0.1 um from the engine's own Metal2, and passes only if the check
then fails at that place. The main rules take about 2.8 hours on one
thread and 16 GB. Markers of `metal1_pin_Offgrid` inside the kit's SRAM
cell `RM_IHPSG13_1P_BLDRV`, whose pin box the kit draws off the grid, are
listed apart with their reason and do not fail it. It does not cover the kit's extra
rules, the antenna rules or the seal ring on the merged GDS, and density
and metal fill are not checked, since neither level has fill. LVS of the
merged GDS has not been run, so the engines' pins as drawn meet the top's
nets only through the abstract.

Run 044 records what signed it off, in a fresh clone of `51cb1b4`. The
commits after it change only documents, records, the mutant patches and
the merged DRC driver, none of them an input of sign-off or of a layout.

| Run | Result |
|---|---|
| `make signoff` | SIGNOFF PASS for the engine; the top SIGNOFF OPEN on its mutant draw alone (23 of 30, 13 of 20); scan flush, reset check, flat timing, clock slews and targets pass; 57.2 minutes |
| `signoff run signoff/NAME.extra.toml --release` | SIGNOFF PASS for the engine; SIGNOFF FAIL for the top on its open mutant draw alone, 29 checks passing |
| `scripts/netlist_bench.sh` | PASS on the routed netlists, 5,333 cycles a block, latency 5, spread 0 |
| `scripts/pass_end_stall.sh --netlist`, `scripts/crossing_probe.sh --netlist` | PASS on the routed netlists; fastest crossing gap 17 cycles |
| `make handoff`, `make check-handoff-bad` | 24 files of both levels, read-back PASS with model against flat within 8.5 ps of 50 ps; the five damaged copies each fail |
| `make check-merged-drc`, `make check-merged-drc-bad` | no marker in the project's shapes, 32 in the kit's SRAM cell set apart (PASS when judged again with the driver of `b290f8e`); the damaged copy fails with M2.b; 2.8 hours (run 043) |
| mutant draws at seeds 2 and 3 | engine 29 and 27 of 30, 16 and 16 of 20; top 24 and 22 of 30, 16 and 15 of 20 |
| `.ci/run` | 22 passed, 0 failed, in a fresh clone with an empty home folder, 46 minutes on 4 cores |
| `make layouts` at `v1.1` and `v1.0.1` | both GDS files of each byte for byte those of its release |

Open in this release: the top's mutant draw, the engine's placed cells
(131 over the target) and the other weaknesses listed under Status. Metal
fill and density, the seal ring and the kit's checks over the merged chip
stay with chip integration.

## Release 1.1

Release 1.1 is tagged `v1.1`. It recovers power and area and puts the
timing margins on slew limits and correlated RC, with the function, ports,
clocks, bank latency and the locked bench of release 1.0.1 unchanged:

- Each engine registers a busy flag and clocks every register group
  through a gate that opens on it or on the group's own valids, and the
  top gates its residual update, covariance, solver and bank data
  registers on its pass state (specification, section 6.4). The engine
  draws 16.16 mW against 32.74 mW (run 039).
- Each engine holds its waiting configuration sets, block-start code states
  and pass-B block record in 24 words of its state SRAM, read by a preload
  of 11 to 15 cycles at each pass start, and the chest shares the combine's
  multiplier pipeline (specification, sections 5.6 and 5.7; run 036). The
  engine holds 8,091 flops against 9,252.
- Both levels limit slew to 0.5 ns on data and 0.25 ns on clock paths.
  The flow times routed layouts at the slow corner on its extraction times
  1.12 with the technology LEF's via resistances and sign-off's Liberty,
  and its routed repair keeps 0.05 ns of setup in hand (run 037).
  `scripts/clock_slew.sh` holds every clock-tree pin to 0.25 ns in
  `make signoff`.
- The engine outline is 1,420.80 x 1,735.02 um for 52% utilization and the
  die 4,056.96 x 3,522.96 um (runs 038 and 039; floorplan note, section 5).

The design review gained findings P1 to P5 and the independent review of
the change, Q1 to Q9, each with its check (design review, section 4).
Run 039 records what signed it off, in a fresh clone of `80bac6f`. The
commits after it change the documents and records, the hand-off read-back
(`scripts/handoff_check.tcl`, `flow/handoff.mk`), a row of the project's
own in `signoff/pending` and the engine's timing views (run 040). Sign-off
now reads a fast view timed on the extraction times 0.88, as it times that
corner, and its timing passes on the release 1.1 top. The top's synthesis
and layout read a set of views of their own, the ones release 1.1 was
closed against, and a fresh clone of `4c76e6f` builds both GDS files byte
for byte those of the release (Eddy-PIC integration notes, section 6).
The release 1.1 runs were the following:

| Run | Result |
|---|---|
| `make signoff` | SIGNOFF PASS for the engine; the top SIGNOFF OPEN on its mutant draw alone (23 of 30, 13 of 20); scan flush, reset check, flat timing, clock slews and targets pass; 49.5 minutes |
| `scripts/netlist_bench.sh` | PASS on the routed netlists, 5,333 cycles a block, latency 5, spread 0 |
| `scripts/pass_end_stall.sh --netlist` | PASS: symbol words held across a pass end in every engine of the locked runs `backpressure` and `symbol_drop` |
| `signoff run signoff/NAME.extra.toml --release` | SIGNOFF PASS for the engine; SIGNOFF FAIL for the top on its open mutant draw alone, 30 checks passing |
| `signoff run signoff/NAME.extra.toml --only drc` | the kit's 862 extra rules pass on both GDS files |
| `make handoff`, `make check-handoff-bad` | 24 files of both levels, read-back PASS with model against flat within 8.5 ps of 50 ps once its flat reference reads the cells' Liberty that sign-off reads; the five damaged copies each fail |
| `.ci/run` | 10 passed, 0 failed, in a fresh clone with an empty home folder |

Open in this release: the top's mutant draw, the engine's placed cells
(131 over the target) and the other weaknesses listed under Status. Metal
fill and density, the seal ring and the kit's checks over the merged chip
stay with chip integration.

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
and runs the four-state reset check. It then runs the checks inside the
design on the RTL: the top's and the engine's gate checkers, the strobe,
state and pass-end probes and the register crossing probe. Each is a step
of its own, and so is its deliberate miss, which must fail. These steps
take one core each and run side by side on `CI_CORES` cores. After them it
runs `signoff run --only lock,design,bench,coverage,mutants` at both levels,
takes the engine through synthesis and global placement with its
equivalence proof and floorplan check, and runs `signoff run --early` on
both levels. A step that cannot run fails. It ends with a line of passed
and failed steps. Other commands:

| Command | What it does |
|---|---|
| `tb/run_bench.sh` | every bench run in Verilator (`--simulator` for the four-state simulator) |
| `tb/run_engine_tb.sh` | the engine alone against the model's engine vectors, with the engine's gate checks bound in (`--bad` on a ring gate without its drain term, which must fail) |
| `tb/run_top_unit_tb.sh` | solver, residual update and register crossing of the top |
| `tb/run_gate_checks.sh` | every bench run with the top's clock gate checks bound in (`tb/run_bench.sh --check`), then a copy with a deliberate miss (`--good` or `--bad` for one part) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `python3 tests/gen_crossing.py` | regenerates `tests/cases/crossing` |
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
| `make check-merged-drc`, `make check-merged-drc-bad` | the kit's main DRC rules over the merged top GDS with the engines' layouts, and its deliberate miss (run 043) |
| `python3 scripts/record_signoff.py REPORT` | writes a run's figures into `runs/signoff.csv` |
| `scripts/slew_report.sh` | data and clock-tree slews of both layouts, and the layout tool's slack against sign-off's (run 033) |
| `scripts/unit_report.py`, `scripts/idle_probe.sh` | cells, flops, area and power by unit, and the engines' idle cycles in the workload (run 034) |
| `scripts/state_probe.sh` | the state SRAM's busiest load in a despread of the workload and the preload's length, failing at 75% (run 036; `--bad` holds it to 50%, which must fail) |
| `scripts/clock_slew.sh` | the slew at every clock-tree pin of both layouts in every mode and corner, failing over 0.25 ns; part of `make signoff` |
| `scripts/pass_end_stall.sh` | the locked runs `backpressure` and `symbol_drop` with a probe of symbol stalls across an engine's pass end (`--netlist` on the routed netlists; `--bad` runs the workload, which has none and must fail) |
| `scripts/strobe_probe.sh` | the engines' set bookkeeping checked at every block strobe, busy or idle, with a core-reset case written from the model (`--bad` on a set gate that needs the busy flag, which must fail) |
| `scripts/crossing_probe.sh` | register writes at the crossing's fastest phase against a commit's copy, with a scan of every `cfg_clk` phase, checked through the symbols and read-backs of `tests/cases/crossing` (`--netlist` on the routed netlists; `--bad` on a copy stretched to about 32 cycles, which must fail) |
| `scripts/mutant_ports.sh PATCH` | every bench run on the RTL and on a copy with a hand-made mutant from `tests/cases/mutants/`, comparing the outputs of the top and the engines in every cycle |
