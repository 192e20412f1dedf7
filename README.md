# Sanidine-SIC canceller block

`sic` is the full-duplex self-interference canceller of a cellular repeater
chip, hardened as one flat macro on IHP SG13G2 for 115 MHz at the slow corner.
It takes transmit and receive samples from the converter side, estimates the
part of the transmit signal that couples into the receiver with a widely-linear
FIR of 28 taps in four clusters, and returns the receive samples with that
estimate subtracted. A controller on the AXI4-Lite port writes the coefficients
and reads subband block statistics from which it solves them.

![Placed design](doc/layout_place.png)

The picture shows the placed design: statistics and history SRAMs stacked in
the west, coefficient SRAMs in the east with the converter ports between them,
and the AXI4-Lite port on the north edge.

The block is not signed off. Every open item stands in `signoff/pending`.

## Documents

| Document | Contents |
|---|---|
| doc/interface.rst | Ports, pairing, numerics, statistics, registers, resets |
| doc/plan.rst | Units, frame schedule, latency budget, internal interfaces |
| doc/design_review.rst | Review findings, fixes and the runs that cover them |
| doc/integration.rst | Clocks, resets, budgets, pins and scan for the chip |

## Tools

The project needs the installed `signoff` command (the project's sign-off: only
SIGNOFF PASS is signed off), Yosys, OpenROAD, Verilator, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT`, `make`, `jq` and `bc`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: RTL lint, rules-script self-test, `signoff run --only lock,design`, synthesis, the flow through placement and its checks |
| `make test` | Builds the bench with Verilator and runs every run of design.json |
| `make synth` | Synthesis to `build/synth/sic.v` with a cell count per unit |
| `make rules` | Manufacturability rules derived from the kit |
| `make floorplan scan pdn place` | Floorplan, scan flops, power grid and placement databases, each checked in both modes |
| `make stage-checks-test` | Shows the stage checks stop on each kind of fault |
| `make check-floorplan` | Floorplan, scan chain and layer targets on the placed database |
| `make check-floorplan-test` | Shows the floorplan check fail on a changed setting and an unstitched database |

Make `build/` a link to a folder under /var/cache before you run the flow.
The CI script empties `build/` first.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cells | about 31,000 | 47,264 after synthesis, 61,408 placed | placement, aa15713 |
| Cycles per sample | at most 14.0 | not measured: bench build stopped | first integration, 4a6a9be |
| Latency | at most 42 core cycles | not measured | |
| Placed worst setup slack | no worse than -0.43 ns | +0.072 ns | placement, aa15713 |
| Insertion delay, skew | 2.7 ns, 0.6 ns | not measured | |
| IR drop | 3% per rail | not measured | |
| Conformance figures | all zero | not measured | |

What CI runs today is short of what the block needs: the bench, mutants and
`signoff run --early` are not in CI yet. The early run fails its `sdc` check on
port budgets that the sign-off configuration does not give yet (see the
Placement run record). The flow through placement takes about five minutes at
four threads.
