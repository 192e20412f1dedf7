# Sanidine-SIC canceller block

`sic` is the full-duplex self-interference canceller of a cellular repeater
chip, hardened as one flat macro on IHP SG13G2 for 115 MHz at the slow corner.
It takes transmit and receive samples from the converter side, estimates the
part of the transmit signal that couples into the receiver with a widely-linear
FIR of 28 taps in four clusters, and returns the receive samples with that
estimate subtracted. A controller on the AXI4-Lite port writes the coefficients
and reads subband block statistics from which it solves them.

Release 1.2 (commit 7c4ab24) is the signed-off release. It cuts the workload
power from 61.4 to 51.94 mW and the standard-cell area from 1,016,387 to
942,457 um2 on release 1.1's outline, with the same function and bench. One
uninterrupted `make signoff` from a clean clone at 3e09c37 built every stage;
7c4ab24 only drops two pending rows, and `make signoff` at 7c4ab24 on that
build ran no stage again and ended SIGNOFF PASS with its six own checks
passing and every conformance figure zero. `signoff run signoff/sic.toml
--release` passed on that build (record "Release 1.2"). Release 1.1 (eb1e2fd)
is the previous release, and release 1.0 (be7d474) had the clock wire figure
open.

![Routed design](doc/layout_final.png)

The picture (`make picture`) shows the routed block of the release 1.2 run:
statistics and history SRAMs stacked in the west, coefficient SRAMs in the east
with the converter ports between them, and the AXI4-Lite port on the north
edge. Power nets are left out.

## Documents

The documents are in doc/, in reStructuredText.

| Document | Contents |
|---|---|
| Interface specification | Ports, pairing, numerics, statistics, registers, resets |
| Design plan | Units, frame schedule, latency, internal interfaces, floorplan, clocks, power grid |
| Design review | Review findings, fixes and the runs that cover them |
| Integration notes | Placement, pins, clocks, resets, port budgets, power, scan and views for the chip |

## Tools

The project needs the installed `signoff` command (the project's sign-off: only
SIGNOFF PASS is signed off), Yosys, OpenROAD, Verilator, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT`, `make`, `jq` and `bc`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: lint, self-tests, bench, coverage and mutants, the flow through placement, its checks and the early sign-off |
| `make test` | Builds the bench with Verilator and runs every run of design.json |
| `make synth` | Synthesis to `build/synth/sic.v` with a cell count per unit |
| `make rules` | Manufacturability rules derived from the kit |
| `make floorplan scan pdn place` | Floorplan, scan flops, power grid and placement databases, each checked in both modes |
| `make stage-checks-test` | Shows the stage checks stop on each kind of fault |
| `make check-floorplan` | Floorplan, scan chain and layer targets on the placed database |
| `make check-floorplan-test` | Shows the floorplan check fail on a changed setting and an unstitched database |
| `make cts grt route` | Clock tree with the tree cells' pins under free Metal4 tracks, leaf drivers sized on a first global route, global route, the clock pass with its retry and detailed route, each stopping on an unpadded listed cell |
| `make eco` | Repairs the routed database on its own extraction at slow and fast, in rounds while they gain |
| `make finish gds` | Fill, final database, netlist, SPEF per corner and GDS |
| `make views` | Hand-off views of the routed block in `build/views`, with the abstract checked |
| `make signoff` | Every stage, the whole `signoff run` with `--record`, and the own checks |
| `make correlation sram-crossings` | Estimate against extraction on the worst paths, and nets that cross an SRAM row |
| `make views-timing` | Port and clock-crossing slack of the views at each corner |
| `make power-estimate POWER_DB=FILE` | Power of a placed, tree or routed database on the workload's activity, at the typical corner with placement parasitics (an estimate), by cell class and unit |
| `make power-tables` | The same tables from sign-off's power of each instance |
| `make own-checks` | The checks that `signoff` does not make (see Own checks) |
| `make own-checks-test` | Each own check on its bad inputs in `tests/cases`, which must fail |

Make `build/` a link to a folder under /var/cache before you run the flow.
The CI script empties `build/` first.

## Own checks

Each check prints its progress and ends with one line that gives its figures
and PASS or FAIL. The line is also kept in `build/checks/NAME.result`, in the
form that `tb/pending` takes. A missing file or tool, a crash or a time-out
is a FAIL. Set the make variable in the table to check another design.

| Target | What it checks | Reads (variable) | Limit |
|---|---|---|---|
| `check-reset-x` | Four-state Icarus run with the kit's cell and SRAM models: each reset applied and released with all clocks running, then the control outputs sampled | `build/pnr/final.v` (`RESET_X_NETLIST`) | no X or Z |
| `check-scan` | Chains traced from `scan_in` to `scan_out`, the shift clock at every chain element, then a pattern shifted through all eight chains | `build/pnr/final.odb`, written out as a netlist (`SCAN_DESIGN`) | every bit back after the chain length |
| `check-clock-tree` | Propagated `clk_core` at the slow corner over core register and SRAM clock pins, from the clock edge at the port | `build/pnr/final.odb` (`CLOCK_TREE_DB`), SPEF if given (`CLOCK_TREE_SPEF`), else placement estimates | insertion 2.7 ns, skew 0.6 ns |
| `check-outline` | Synthesized area with macros over the core, and die and core aspect | `build/pnr/final.odb` (`OUTLINE_DB`), `build/synth/sic.v` | 52% within 0.5, 1.4 within 0.01, long side east-west |
| `check-conformance` | Listed cells without a free site on each side, clock wire below Metal4 (paths and router patches) on nets above the leaf level outside the pin exemption, and block shapes, patches included, on or within spacing of reserved Metal4 and Metal5 tracks | `build/pnr/final.odb` (`CONFORMANCE_DB`), `build/rules` | all three zero, on a routed design |
| `check-abstract` | Reserved Metal4 and Metal5 tracks of the abstract that a wire can use outside the SRAMs, by the kit's spacing table, and its pins against the layout's ports | `build/views/sic.lef` (`ABSTRACT_LEF`), `build/pnr/final.odb` (`ABSTRACT_DESIGN`), `build/rules` | every reserved track open, supply pins on TopMetal2 alone |

The scan bench forces the clock pin of every chain element to one bench clock
after it has checked that the tree delivers the shift clock there, because the
kit's cell models have no delay and a deeper clock path would otherwise let a
value race through. Fill cells may sit in the free site beside a listed cell,
and decap cells may not.

## RTL freeze

The RTL is frozen at commit c190b08. Its synthesis gives 41,327 cells (7,791
flip-flops) and 701,787 um2 of standard cells, with 503,096 um2 of SRAMs. At 52%
utilization the core is 1,800.96 um by 1,285.20 um (2,314,594 um2) and the die
is 1,864.32 um by 1,330.56 um. A later RTL change needs a reason from a report,
a review or a failing test.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cells | about 31,000 (ceiling 62,000) | 41,881 in sign-off's count | release 1.2 run, 7c4ab24 |
| Cycles per sample | at most 14.0 | 14 | release 1.2 run, 7c4ab24 |
| Latency | at most 42 core cycles | 31.82 | release 1.2 run, 7c4ab24 |
| Line and branch coverage | at least 90% | 99.75% lines, 96.3% branches | release 1.2 run, 7c4ab24 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | release 1.2 run, 7c4ab24 |
| Die area | at most 2,480,600 um2 | 2,480,590 um2 (1,864.32 x 1,330.56 um) | release 1.2 run, 7c4ab24 |
| Placed worst setup slack | no worse than -0.43 ns | +1.225 ns | release 1.2 run, 3e09c37 |
| Setup and hold slack, all modes and corners | at least 0 | +0.492 ns setup (slow), +0.039 ns hold (fast) | release 1.2 run, 7c4ab24 |
| Insertion delay, skew | at most 2.7 ns, 0.6 ns | 2.29 ns, 0.46 ns (extracted, slow corner) | release 1.2 run, 7c4ab24 |
| Clock slew at register clock pins | at most 0.15 ns, typical corner | 0.127 ns | release 1.2 run, 7c4ab24 |
| IR drop | at most 3% per rail | 0.20% worst rail (static, fed at the 19 TopMetal2 pin straps) | release 1.2 run, 7c4ab24 |
| Power | at most 52.0 mW (release 1.2 goal) | 51.94 mW, workload run, typical corner (estimate); 61.4 mW in release 1.1 | release 1.2 run, 7c4ab24 |
| Standard-cell area | at most 950,000 um2 (release 1.2 goal) | 942,457 um2; 1,016,387 um2 in release 1.1 | release 1.2 run, 7c4ab24 |
| DRC, LVS | clean | clean | release 1.2 run, 7c4ab24 |
| Antenna | none over the ratio | none | release 1.2 run, 7c4ab24 |
| Slew, capacitance, fanout | kit limits, fanout 8 | none | release 1.2 run, 7c4ab24 |
| Conformance figures | all zero | 0 unpadded cells, 0 clock wire segments below Metal4, 0 on reserved tracks (router patches read) | release 1.2 run, 7c4ab24 |

CI runs the RTL lint, the rules, stage-check and own-check self-tests, the
bench, `signoff run --only lock,design,bench,coverage,mutants`, synthesis,
the flow through placement, the floorplan check, `signoff run --early` on the
placed database, the reset check on the synthesized netlist and the scan shift
on the placed database, in about eleven minutes. `make signoff` runs everything
from synthesis to GDS, the ECO stage and the hand-off views (about an hour
at four threads), then the whole sign-off run with `--record` and the own
checks (about 30 minutes more).

## Known limits

- The clock tree script (`flow/cts.tcl`, about 1,000 lines) lays the trunks,
  spine and taps, copies the clock gates, splits the nets over the fanout
  limit, sizes the buffers of early leaf groups and balances the leaf trees in
  its own code. The stock tree builder builds only the leaf trees, because it
  balances each tree from its own root and cannot balance trees on separate
  roots against each other, it gives every buffer the same cell, and it
  cannot lay a trunk along a chosen path round the SRAM rows. Without the
  sizing the script was cut to 895 lines with an identical tree.
- The power goal is met by 0.06 mW in the release 1.2 run and by 0.09 mW in
  candidate 4 (bb8821c), so a change that adds power misses it. How far the
  figure moves between runs of the same commit has not been measured.
- Leaf clock drivers are sized on global route's estimate at 0.21 ns, slow
  corner. The extracted slew at the typical corner was 0.45 to 0.69 of that
  estimate in candidate 2, which is the whole basis for the bound.
- A clean rebuild of release 1.1 (fcc22d3) passed sign-off but failed the
  clock tree check on 0.62 ns of skew, where closure run 2 had read 0.44 ns.
  The clock of SRAM u_bank_a_lo arrived 0.26 ns after the tree stage's
  estimate. SRAM clocks now lead the registers by 0.2 ns to cover it.
- `optimize_mirroring` in the clock tree stage does not repeat exactly. In
  ten runs of `make cts` at four threads from the same placed database, with
  the script of f2f5f74 and with the cut one, the log was the same up to that
  step. Five runs then mirrored 25,880 instances and five 25,881. The one cell
  of difference moves five cells in one row, with the same netlist and the
  same `4_cts.rpt`.
- The coefficient SRAM rows block every vertical layer across 44% of the core
  width, and nets between the lane bands and the middle band go round their
  west ends. The margins at global route and the ECO's slew mend (record
  "Slew misses left by repair") stand in for a move. The one move tried,
  `SRAM_ARRANGEMENT=edges`, did not pass global route in three
  runs (record "Coefficient SRAM arrangement"), so `rows` stays the default.
- The conformance check exempts clock wire below Metal4 over a cell of the net
  or on the via stack at its pin. In the release 1.2 run that is 7,886
  pieces, 4,495 um in all. In closure run 2 it was 8,282 pieces, all of them
  router patches (record "Closure run 2").
- An 11-line wire walk stands in both `flow/clock_nets.tcl` and
  `scripts/check_conformance.tcl`, so that the check does not share code with
  the flow that it judges.
