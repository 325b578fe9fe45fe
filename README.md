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

Release 1.2.1 was built from commit `3c5d1dd` in run 049. Its engine is
signed off, and its top is not: the top ends SIGNOFF OPEN. The release
mends three faults of release 1.2 at their cause. A reset no longer clears
a register-crossing word that the other side may be taking, so a write cut
by a controller reset can no longer reach a register that was never
addressed. Both reset pins are taken on their own clock at the assertion
too, so the symbol and register ports change only at clock edges. A running
user's frame no longer restarts when the block count comes round to
`USER_FRAME_u`. Every release, with its commit, sign-off run and open
items, is described in the Eddy-PIC release notes.

- The engine ends SIGNOFF PASS. The top ends SIGNOFF OPEN on its mutant
  draw over all modules alone, 25 of 30 at seed 0 against a bar of 26, the
  most that a port-level bench can reach. Its control draw meets its bar
  at 14 of 20 (run 049).
- The open row starts with `tool:`. Sign-off's mutant proofs at the top
  stop at 20 CPU seconds, so they decide no survivor. Each of the five
  survivors is one of releases 1.1.2 and 1.2, and the project's own proof
  and port comparisons stand in for top 3, 14, 18 and 29, while top 31
  differs only in cycles after a reset that no port-level test can aim at
  (Eddy-PIC design review, findings Q20 and Q23).
- The engine places 45,053 cells against the target of 44,000. The
  overload fix of release 1.2 added 519 and this release 403, 12 of them
  in the changed unit alone (run 049).
- Both clocks must now run while their reset is low (Eddy-PIC interface,
  section 1.4).
- CI took 44.3 minutes on 4 cores against its aim of 20 (run 049).
- The merged GDS passes the kit's main DRC rules, with 32 off-grid pin
  markers in the kit's SRAM cell for chip integration to waive (run 049).
  LVS of the merged GDS, density and metal fill were not checked.

## Targets and results

The targets are those of the Eddy-PIC specification, and the release 1.1
targets of its section 1.2 are listed first. Each figure names its run and
the commit at which the run was made (records in `runs/`). Releases 1.1 to
1.1.2 share one design, release 1.2 changes the RTL of six units (run 048),
and release 1.2.1 that of five (run 049).

| Target | Limit | Release 1.0.1 | Releases 1.1 to 1.1.2 | Release 1.2 | Release 1.2.1 | Runs and commits |
|---|---|---|---|---|---|---|
| Engine power, typical, workload | 24 mW | 32.74 mW | 16.16 mW | 16.27 mW | 16.73 mW | 035 `0638b5f`, 047 `eb2e2d6`, 048 `c5ef8b5`, 049 `3c5d1dd` |
| Top power with four engines | 150 mW | 184.17 mW | 110.23 mW | 111.65 mW | 112.51 mW | 035 `0638b5f`, 047 `eb2e2d6`, 048 `c5ef8b5`, 049 `3c5d1dd` |
| Engine cells placed, without fill | 44,000 | 46,924 | 44,131 (missed) | 44,650 (missed) | 45,053 (missed) | 034 on the layouts of `fd2c2d0`, 047 `eb2e2d6`, 048 `c5ef8b5`, 049 `3c5d1dd` |
| Engine flops | 8,200 | 9,252 | 8,091 | 8,122 | 8,122 | 034 on the layouts of `fd2c2d0`, 047 `eb2e2d6`, 048 `c5ef8b5`, 049 `3c5d1dd` |
| Engine cell area, without fill and SRAMs | 870,000 um2 | 944,473 um2 | 856,088 um2 | 862,862 um2 | 867,641 um2 | 034 on the layouts of `fd2c2d0`, 047 `eb2e2d6`, 048 `c5ef8b5`, 049 `3c5d1dd` |
| Block cycles, bank latency, spread | 8,192; equal, at most 8; 0 | 5,324, 5, 0 | 5,333, 5, 0 | 5,333, 5, 0, RTL and routed netlists | 5,333, 5, 0, RTL and routed netlists | 035 `0638b5f`, 047 `eb2e2d6`, 048 `c5ef8b5`, 049 `3c5d1dd` |

The other requirements are listed in the following table for release 1.2.1
(run 049 at `3c5d1dd`).

| Target | Limit | Result |
|---|---|---|
| Engine setup and hold slack, extracted | 0 | +0.501 ns, +0.090 ns |
| Top setup and hold slack | 0 | +0.369 ns, +0.075 ns |
| Data and clock slew, every mode and corner | 0.5 ns, 0.25 ns | passed sign-off in every mode and corner; clock-tree pins at most 0.192 ns |
| Router violations, DRC, LVS, antennas | 0 | 0 and passed at both levels, with the kit's extra rules too |
| Engine utilization | 52% within 1 point | 52.2% routed |
| Channels between engines | at most 40 um | 37.8 um |
| Static IR drop | 1.5% engine, 1.2% top, 3% in all | 0.021%, 0.047%, 0.068% in all |
| Flat setup and hold slack, both levels extracted, all modes | 0 | +0.368 ns (func, slow), +0.072 ns (fast) |
| Insertion delay through both levels | 5.1 ns | 2.80 to 3.77 ns (slow), 1.18 to 1.51 ns (fast) |
| Insertion delay, top trunk, top registers and banks, inside the engine | 1.8, 4.6, 2.8 ns | 1.05 to 1.19, 3.12 to 3.77, 1.75 to 2.20 ns (slow) |
| Scan chains | about 1,000 flops, flushed | engine 12 of 675 to 677, top of 85 to 936, all flushed on the routed netlists |
| Mutants, all and control, seed 0 | 85% of 30, 70% of 20 | engine 96.7%, 85%; top 83.3% (open), 70% |
| Coverage, lines and branches | 90% | top 98.3%, 97.1%; engine 98.7%, 97.2% |
| Overload at 8, 9 and 10 cycles a sample, and after a return to 16 | every word sent equals the model's with the drops seen | every word of the three cases bit-exact on the RTL and the routed netlists |
| Each reset alone, in mid-traffic, at any phase of its clock | the ports change only at edges; a cut transfer is performed whole or not at all | reset cuts and crossing cuts pass on the RTL; both fail on release 1.2 |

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
and runs the four-state reset check. It runs the checks inside the design
on the RTL: the top's and the engine's gate checkers, the strobe, state and
pass-end probes, the register crossing probe, the crossing and reset cuts,
the three overload cases and the frame case past the block count's wrap.
Each is a step of its own, and so is its deliberate miss, which must fail. It runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels,
takes the engine through synthesis and global placement with its
equivalence proof and floorplan check, and runs `signoff run --early` on
both levels. All steps run side by side from a pool of `4` cores
(by default all of them): two thirds for the top's sign-off, a quarter for
the engine's, the flow on what is left, and the one-core steps as cores
free up. A step that cannot run fails. It ends with a line of passed and
failed steps. Other commands:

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
| `scripts/crossing_cut.sh`, `scripts/reset_cuts.sh` | resets swept across the register crossing's take edges with unequal delays, and cut at every phase of the clock cycle at the ports (`--bad` for each deliberate miss, `--rtl DIR` for another tree) |
| `scripts/frame_wrap.sh` | one user over 4,120 blocks on the engine bench, past the block count's wrap (`--rtl DIR` for another tree) |
| `make handoff`, `make check-handoff-bad` | the hand-off views of both levels and their read-back, and its deliberate miss |
| `make check-merged-drc`, `make check-merged-drc-bad` | the kit's main DRC rules over the merged top GDS with the engines' layouts, and its deliberate miss (run 043) |
| `make unit-cells` | each changed unit synthesized alone, to count a change's own cells (`UNIT_RTL` for an older release's RTL, run 048) |
| `python3 scripts/record_signoff.py REPORT` | writes a run's figures into `runs/signoff.csv` |
| `scripts/slew_report.sh` | data and clock-tree slews of both layouts, and the layout tool's slack against sign-off's (run 033) |
| `scripts/unit_report.py`, `scripts/idle_probe.sh` | cells, flops, area and power by unit, and the engines' idle cycles in the workload (run 034) |
| `scripts/state_probe.sh` | the state SRAM's busiest load in a despread of the workload and the preload's length, failing at 75% (run 036; `--bad` holds it to 50%, which must fail) |
| `scripts/clock_slew.sh` | the slew at every clock-tree pin of both layouts in every mode and corner, failing over 0.25 ns; part of `make signoff` |
| `scripts/pass_end_stall.sh` | the locked runs `backpressure` and `symbol_drop` with a probe of symbol stalls across an engine's pass end (`--netlist` on the routed netlists; `--bad` runs the workload, which has none and must fail) |
| `scripts/strobe_probe.sh` | the engines' set bookkeeping checked at every block strobe, busy or idle, with a core-reset case written from the model (`--bad` on a set gate that needs the busy flag, which must fail) |
| `scripts/crossing_probe.sh` | register writes at the crossing's fastest phase against a commit's copy, with a scan of every `cfg_clk` phase, checked through the symbols and read-backs of `tests/cases/crossing` (`--netlist` on the routed netlists; `--bad` on a copy stretched to about 32 cycles, which must fail) |
| `scripts/mutant_check.sh PATCH RUN...` | bench runs on a copy of the RTL with a hand-made mutant from `tests/cases/mutants/`, which must fail (`--survives`: must pass; `--runs-from designs/eddy_engine.json` for the engine's runs, such as `r5_drop`) |
| `scripts/overload.sh [rate\|return\|reset]` | overload runs with the overload probe, every symbol word held to the model with the drops seen, and `STATUS` and `PERIOD_DROPS` checked: `r5_overload` at 8 cycles a sample and `r5_rate` at 8 to 10 (`rate`), a return to 16 cycles after block 31 (`return`) and a core reset while a period waits (`reset`); `--rtl DIR` on another RTL folder, `--netlist` compares the routed netlists' ports with the RTL runs, `--bad` must fail on altered inputs |
| `tb/run_bench.sh --plusargs ARGS` | a bench run that `design.json` does not list, such as `+test=r5_rate +spacing=8` |
| `scripts/mutant_ports.sh PATCH` | every bench run on the RTL and on a copy with a hand-made mutant from `tests/cases/mutants/`, comparing the outputs of the top and the engines in every cycle |
