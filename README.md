# Sanidine-SIC canceller block

`sic` is the full-duplex self-interference canceller of a cellular repeater
chip, hardened as one flat macro on IHP SG13G2 for 115 MHz at the slow corner.
It takes transmit and receive samples from the converter side, estimates the
part of the transmit signal that couples into the receiver with a widely-linear
FIR of 28 taps in four clusters, and returns the receive samples with that
estimate subtracted. A controller on the AXI4-Lite port writes the coefficients
and reads subband block statistics from which it solves them.

Release 1.5 (commit 2f97073) is the signed-off release. It is release 1.4
with one function change made in the metal layers alone: a `RELEASE` write
with [0] = 1 also clears `BLOCK_DONE` (STATUS[0]), so a driver frees the
readback half and clears the flag with one write (interface specification,
Blocks). The fix joins one spare mux of release 1.4 into the status bit's
input and routes four nets on Metal1 to Metal4. No cell was added, removed,
moved or resized, and Metal5 and the top layers are unchanged. On a cache
whose releases 1.2 to 1.4 were rebuilt from empty (byte for byte release
1.4's clean run), `signoff run signoff/sic_metal.toml --release` at 2f97073
ended SIGNOFF PASS with 31 passed, and the six own checks passed on all four
databases. The two `make signoff` runs before it, with all four sign-offs side
by side, failed `rtl` on the ECO databases in its register pairing, so `make
signoff` now runs release 1.5's sign-off after the other three (see Known
limits).

Release 1.4 (6bdcd2a) is the base of release 1.5: release 1.3 with 21
clusters of spare cells, 420 cells in all, added to its routed database with no
function change. Release 1.3 (a37d6e5) is release 1.2 with the limiting flag
`CLIP` (STATUS[4]) and IRQ_EN[4] added by an ECO that moved no cell. Release
1.2 (7c4ab24) is its base, and release 1.1 (eb1e2fd) the release before them.
Releases 1.2 to 1.4 stay buildable, and `make signoff` rebuilds them as the
fix's start.

![Routed design](doc/layout_final.png)

The picture (`make picture`) shows the routed block of release 1.2, which
release 1.3 keeps cell for cell:
statistics and history SRAMs stacked in the west, coefficient SRAMs in the east
with the converter ports between them, and the AXI4-Lite port on the north
edge. Power nets are left out.

![Spare clusters](doc/layout_spares.png)

The picture of release 1.4 (`make spare-picture`) marks each cluster's gates
with a red square and its name, and each spare flip-flop with a yellow dot.
The flip-flops need a wide gap in a row and lie up to 116 um from their
gates.

![Metal-only fix](doc/layout_metal.png)

![Metal-only fix, area](doc/layout_metal_fix.png)

The pictures of release 1.5 (`make metal-picture`) mark the fix on the block,
with the eight SRAMs named, and show its area, about 190 by 80 um, with the four
changed nets and the cells on them highlighted: the spare mux
`spare_c07_mux2_0` at the right, the status bit's gates `_57702_` and
`_57703_`, and `u_regs.rb_release` above them.

![ECO cells](doc/layout_eco.png)

The crop (`make eco-picture`) highlights the 162 cells of the release 1.3
ECO: the register file's cones at its top left, and the limit test beside the
subtractor above the coefficient SRAM `u_bank_a_lo`.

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
| `bash .ci/run` | CI: lint, self-tests, bench, coverage and mutants of release 1.2 and of the patched copies of releases 1.3 and 1.5, the release cases on release 1.4's RTL, the flow through placement, its checks and the early sign-off |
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
| `make signoff` | Every stage of releases 1.2 to 1.5, the four `signoff run`s side by side with `--record`, and the own checks on all four databases side by side |
| `make eco-src` | Applies `eco/rtl.patch` and `eco/bench.patch` to a copy of the sources in `build/eco/src` |
| `make eco-synth eco-edits` | Synthesis of the patched RTL, and the edit list of changed cones (`eco/cones.py`) |
| `make eco-route eco-repair eco-finish eco-gds` | The ECO on release 1.2's routed database (`eco/functional.tcl`), then release 1.2's repair, finishing and GDS stages in `build/eco/pnr` |
| `make eco-views eco-views-timing` | Hand-off views of release 1.3 in `build/eco/views`, and their port and crossing slack |
| `make eco-signoff eco-own-checks` | Sign-off of release 1.3 alone (`signoff/sic_clip.toml`), and the own checks on its database |
| `make eco-paths eco-picture` | Slack at the changed data inputs, and the picture of the ECO's cells (`doc/layout_eco.png`) |
| `make spare-plan` | Writes `eco/spare_plan.json` again from release 1.3's database: cluster points, reach and each group's slack (`eco/spare_plan.tcl`) |
| `make spare-route spare-repair spare-finish spare-gds` | The spare ECO on release 1.3's routed database (`eco/spares.tcl`), then the base's repair, finishing and GDS stages in `build/spare/pnr` |
| `make spare-views spare-views-timing` | Hand-off views of release 1.4 in `build/spare/views`, and their port and crossing slack |
| `make spare-signoff spare-own-checks` | Sign-off of release 1.4 alone (`signoff/sic_spare.toml`), and the own checks on its database |
| `make spare-route-test spare-picture` | Shows the spare ECO stop on a plan whose reach it cannot meet, and draws `doc/layout_spares.png` |
| `make metal-src metal-synth` | Applies release 1.3's patches, `eco/release_clear.patch` and `eco/release_clear_bench.patch` to a copy in `build/metal/src`, and synthesizes it |
| `make metal-route metal-finish metal-gds` | The metal-only fix on release 1.4's routed database (`eco/metal_fix.tcl`), then the base's finishing and GDS stages in `build/metal/pnr` |
| `make metal-views metal-views-timing` | Hand-off views of release 1.5 in `build/metal/views`, and their port and crossing slack |
| `make metal-signoff metal-own-checks` | Sign-off of release 1.5 alone (`signoff/sic_metal.toml`), and the own checks on its database |
| `make metal-paths metal-masks metal-reach` | Slack at the fix's points on releases 1.4 and 1.5, the GDS layers that differ from release 1.4, and each unit's flip-flops within reach of an unused spare |
| `make metal-bench-test metal-picture` | Shows the release cases fail on release 1.4's RTL, and draws `doc/layout_metal.png` and `doc/layout_metal_fix.png` |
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
and decap cells may not. The scan check takes a scan flip-flop whose clock,
scan enable and scan input come from tie cells and whose outputs drive nothing
as a spare, which may lie off the chains. `make eco-own-checks`, `make
spare-own-checks` and `make metal-own-checks` run all six on the databases,
netlists and views of releases 1.3, 1.4 and 1.5, with the results in
`build/eco/checks`, `build/spare/checks` and `build/metal/checks`.

## RTL freeze

The RTL is frozen at commit c190b08. Its synthesis gives 41,327 cells (7,791
flip-flops) and 701,787 um2 of standard cells, with 503,096 um2 of SRAMs. At 52%
utilization the core is 1,800.96 um by 1,285.20 um (2,314,594 um2) and the die
is 1,864.32 um by 1,330.56 um. A later RTL change needs a reason from a report,
a review or a failing test.

Since release 1.2 the RTL, constraints, bench and model are locked with the
specification's limits, and since release 1.4 so are release 1.3's patches,
edit list script and ECO script, and since release 1.5 release 1.4's spare
ECO scripts and plan. A later change comes as an ECO: a patch in `eco/` that
make applies to a copy, a script on the last release's routed database, and a
sign-off configuration of its own (`signoff/sic_clip.toml` for release 1.3,
`signoff/sic_spare.toml` for release 1.4, `signoff/sic_metal.toml` for release
1.5) that holds the result to its base. Release 1.5 keeps release 1.4's cells
and fill (`keep = ["base_layers"]`) and its Metal5 and top layers.

## Targets and results

Release 1.5 from the runs of f359af8 and 8e4f2fb (`sic_metal`, the fix's
database, every check passed but `rtl`) and its release run at 2f97073
(SIGNOFF PASS, same figures), and release 1.4 from the run of d92e588
(`sic_spare`). Releases 1.2 and 1.3 are in the records "Release 1.2 rebuilt" and
"Release 1.3".

| Target | Limit | Release 1.5 | Release 1.4 |
|---|---|---|---|
| Cells | about 31,000 (ceiling 62,000) | 41,599 in sign-off's count of the patched synthesis (the layout keeps release 1.4's cells) | 41,514 |
| Cycles per sample | at most 14.0 | 14 | 14 |
| Latency | at most 42 core cycles | 31.82 | 31.82 |
| Line and branch coverage | at least 90% | 99.75% lines, 96.3% branches (patched bench) | same |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | same |
| Die area | at most 2,480,600 um2 | 2,480,590 um2 (1,864.32 x 1,330.56 um) | same |
| Setup and hold slack, all modes and corners | at least 0 | +0.483 ns setup (slow), +0.040 ns hold (fast) | same |
| Insertion delay, skew | at most 2.7 ns, 0.6 ns | 2.29 ns, 0.46 ns (extracted, slow corner) | same |
| Clock slew at register clock pins | at most 0.15 ns, typical corner | 0.127 ns | same |
| IR drop | at most 3% per rail | 0.20% worst rail (static, fed at the 19 TopMetal2 pin straps) | same |
| Power | at most 52.0 mW | 51.973 mW, workload run, typical corner (estimate) | 51.972 mW |
| Standard-cell area | at most 950,000 um2 | 948,592 um2 | 948,592 um2 |
| Cells added, removed, moved, resized by the ECO | as planned | 0, 0, 0, 0 (4 nets rerouted, goal 4) | 378, 0, 0 (239 nets rerouted) |
| Layers kept from the base | as planned | base layers and fill, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 | TopMetal1, TopMetal2 |
| Spare reach | every flip-flop of the listed groups | an unused spare mux within 178 um | a spare gate of each kind within 180 um, a spare flip-flop within 247 um |
| DRC, LVS | clean | clean | clean |
| Antenna | none over the ratio | none | none |
| Slew, capacitance, fanout | kit limits, fanout 8 | none | none |
| Conformance figures | all zero | 0 unpadded cells, 0 clock wire segments below Metal4, 0 on reserved tracks (router patches read) | same |

CI runs the RTL lint, the rules, stage-check and own-check self-tests, the
bench, `signoff run --only lock,design,bench,coverage,mutants`, synthesis,
the flow through placement, the floorplan check, `signoff run --early` on the
placed database, the reset check on the synthesized netlist and the scan shift
on the placed database, and sign-off's design, bench, coverage and mutants on
the patched copy of release 1.3, and validates the release 1.4
configuration, in about fifteen minutes. It also runs sign-off's design,
bench, coverage and mutants on the patched copy of release 1.5 and shows its
release cases fail on release 1.4's RTL, in about 16 minutes. `make signoff`
from an empty cache builds releases 1.2 to 1.4 (2 hours 17 minutes at four
threads) and the fix's stages, then runs three sign-offs side by side (38
minutes in release 1.4's runs), release 1.5's alone (14 minutes in its release
run) and the own checks on the four databases side by side (about 5
minutes).

## Known limits

- The power goal is met by 0.027 mW in release 1.5 (0.028 mW in release
  1.4, 0.031 mW in release 1.3), so a further change that adds power misses
  it. Two builds from the same stage inputs gave the same layout and figures.
- The ECO rebuilt the read multiplexer of `ack_rdata[4]` away from the
  coefficient bank, and that path is the worst at +0.483 ns, 0.72 ns
  less than in release 1.2.
- The edit list takes an endpoint with no new register in its fan-in as
  unchanged when it agrees on 4,096 random words; sign-off's `equiv` and `rtl`
  checks are the proof. `eco/functional.tcl` repeats router and legalizer
  procedures of `flow/eco.tcl`, which runs its stage when sourced and is
  frozen with release 1.2. The spare ECO reads its procedures from
  `eco/functional.tcl` (`eco/procs.tcl`), so they stand in two copies, and its
  router report keeps that script's names (`5_2_functional_drc.rpt`).
- Branch coverage is 96.3%: 18 of the 19 branches missed are false arms under
  clock gates that open only on their condition (record "Release 1.3").
- Mutants 23 and 96 (the SRAM wrappers' read enable during writes) survive.
  With the kit's SRAM model they only make the read output show the written
  word after a write, and no reader samples it then, so the bench cannot see
  them. Applied by hand to all six RAMs, they left every port identical cycle
  for cycle in all 12 runs. No formal proof was run (record "Release 1.5").
- Of the two faults put in by hand in release 1.3's logic, the removed
  two-cycle hold of `irq_core` is now caught by the release cases of
  `readback`. The flag gated with `link_down` is not: the gate can drop a
  flag only in the cycle in which `link_down` rises, when the sample cannot
  leave on `cv_out_*` either, and the specification leaves the flag of such
  a sample free.
- The spare flip-flops need a row gap of 37 sites, which is rare near the
  middle of the block. They lie up to 116 um from their clusters' gates, and
  the subtractor's `smp_dec_last` is 247 um from the nearest one. The 84 tie
  nets reach up to 160 um, and their route rewired two base nets past the
  antenna ratio, which took a diode each (record "Spare cells").
- The release cases reach a release that meets a block end in the same core
  cycle, and a one-cycle `BLOCK_DONE`, only on one phase of the statistics
  engine, and the bench does not require that they are reached (design
  review M-5).
- Sign-off's `rtl` check failed on `sic_metal` in both `make signoff` runs
  (f359af8, 8e4f2fb), and on `sic_spare` in the second, with the four
  sign-offs side by side. Each time, after 37 minutes, the check read the RTL
  a second time with its optimised read, then left registers of equal name
  unpaired (`only in the final netlist: u_datapath.u_coef.addr_a[0]` and
  `only in the RTL: u_datapath.u_coef.addr_a[0]`) and reported about 310
  registers and 21 to 33 SRAM inputs as differing. The same netlist and RTL
  passed `rtl` in the trial run, beside fewer runs, and `sic_spare`'s inputs
  passed it in four runs of three sign-offs side by side. `equiv` passed in
  every run, and alone, in the release run, `rtl` passed in 14 minutes.
  Doubling the tools' time (`patience = 2`) did not change it. The cause is
  not found. `make signoff` now runs `sic_metal` alone after the other three,
  and that arrangement has not yet run as a whole (record "Release 1.5").
- The fix holds every other net as special shapes while it routes and puts
  the wires back afterwards. Sign-off's `frozen` check counts 4 nets
  rerouted, the four that the fix changed.

- The clock tree script (`flow/cts.tcl`, about 1,000 lines) lays the trunks,
  spine and taps, copies the clock gates, splits the nets over the fanout
  limit, sizes the buffers of early leaf groups and balances the leaf trees in
  its own code. The stock tree builder builds only the leaf trees, because it
  balances each tree from its own root and cannot balance trees on separate
  roots against each other, it gives every buffer the same cell, and it
  cannot lay a trunk along a chosen path round the SRAM rows. Without the
  sizing the script was cut to 895 lines with an identical tree.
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
