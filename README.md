# Sanidine-SIC canceller block

`sic` is the full-duplex self-interference canceller of a cellular repeater
chip, hardened as one flat macro on IHP SG13G2 for 115 MHz at the slow corner.
It takes transmit and receive samples from the converter side, estimates the
part of the transmit signal that couples into the receiver with a widely-linear
FIR of 28 taps in four clusters, and returns the receive samples with that
estimate subtracted. A controller on the AXI4-Lite port writes the coefficients
and reads subband block statistics from which it solves them.

Release 1.6 is the current release. It mends four faults of release 1.5:
statistics were wrong when a pair with receive lag 7 was followed by one with
another lag, an AXI reset over a write that was presented but not accepted
performed it, `HELD` was set one core cycle before `BLOCK_DONE`, and the
design's own assertion `a_out_room` failed at a converter reset (design plan,
section Release 1.6). It is a new run of the whole flow on the frozen sources
with the patches of releases 1.3, 1.5 and 1.6, followed by the spare cell
stage of release 1.4.

Release 1.6 is signed off: `make signoff` from a clean checkout at 6a94f2e,
with an empty cache and an empty HOME, ended `SIGNOFF PASS sic: 29 passed`,
and the six own checks passed on the same layout.

The releases before it were ECOs on release 1.2's database. Release 1.5
(2f97073) changed release 1.4 in metal alone, and no `make signoff` passed on
it. Release 1.4 (6bdcd2a) added spare cells, release 1.3 (a37d6e5) the
limiting flag, and release 1.2 (7c4ab24) is their base. Their ECO scripts,
make fragments (`eco/eco.mk`, `eco/metal.mk`) and sign-off configurations
(`signoff/sic_clip.toml`, `signoff/sic_spare.toml`, `signoff/sic_metal.toml`)
are kept, outside the build and CI, and run at commit cb1abad.

![Routed design](doc/layout_final.png)

The picture shows release 1.6's routed block with its spare cells, from the
signed-off run at 6a94f2e: statistics and history SRAMs stacked in the
west, coefficient SRAMs in the east with the converter ports between them, and
the AXI4-Lite port on the north edge. Power nets are left out. `make picture`
draws it.

![Spare clusters](doc/layout_spares.png)

The picture of release 1.6's spare cells marks each cluster's gates with a
red square and its name, and each spare flip-flop with a yellow dot. Release
1.6 has a plan of its own (`eco/spare_plan_1_6.json`); the plan of releases
1.4 and 1.5 (`eco/spare_plan.json`) stays as it was.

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
| `bash .ci/run` | CI: lint, self-tests, the release's bench, sign-off's lock, design, bench, coverage and mutants, the release 1.6 cases on release 1.5's RTL, the flow through placement, its checks and the early sign-off |
| `make src` | Applies the release patches to a copy of the frozen sources in `build/src`, and writes `build/design.json` for synthesis and sign-off |
| `make release-test` | Builds the release's bench with Verilator and runs every run of its design description |
| `make release-bench-test` | Shows the release 1.6 cases fail on release 1.5's RTL and the other runs pass |
| `make test` | The frozen bench on the frozen RTL of release 1.2 |
| `make synth` | Synthesis of the release's RTL to `build/synth/sic.v` with a cell count per unit |
| `make rules` | Manufacturability rules derived from the kit |
| `make floorplan scan pdn place` | Floorplan, scan flops, power grid and placement databases, each checked in both modes |
| `make stage-checks-test` | Shows the stage checks stop on each kind of fault |
| `make check-floorplan` | Floorplan, scan chain and layer targets on the placed database |
| `make check-floorplan-test` | Shows the floorplan check fail on a changed setting and an unstitched database |
| `make cts grt route` | Clock tree with the tree cells' pins under free Metal4 tracks, leaf drivers copied, moved and sized on global routes, global route with a last leaf sizing after its repairs, the clock pass with its retry and detailed route, each stopping on an unpadded listed cell |
| `make eco` | Repairs the routed database on its own extraction at slow and fast, in rounds while they gain |
| `make finish gds` | Fill, final database, netlist, SPEF per corner and GDS, before the spare cells |
| `make spare-route spare-repair spare-finish spare-gds` | The spare cells on the routed database (`eco/spares.tcl`, plan `eco/spare_plan_1_6.json`), then the repair, finishing and GDS stages in `build/spare/pnr`: the release's layout |
| `make spare-views spare-views-timing` | Hand-off views of the release in `build/spare/views`, and their port and crossing slack |
| `make signoff` | Every stage from the sources, `signoff run signoff/sic.toml --record` on the release's layout, and the own checks on it |
| `make spare-own-checks` | The own checks on the release's layout |
| `make spare-plan spare-reach` | Writes the spare plan again from the database before the spares, and counts each unit's flip-flops within reach of a spare |
| `make spare-route-test picture spare-picture` | Shows the spare stage stop on a plan whose reach it cannot meet, and draws `doc/layout_final.png` and `doc/layout_spares.png` |
| `make correlation sram-crossings` | Estimate against extraction on the worst paths, and nets that cross an SRAM row |
| `make views views-timing` | Hand-off views of the layout before the spare cells in `build/views`, and their slack |
| `make power-estimate POWER_DB=FILE` | Power of a placed, tree or routed database on the workload's activity, at the typical corner with placement parasitics (an estimate), by cell class and unit |
| `make power-tables` | The same tables from sign-off's power of each instance |
| `make own-checks` | The checks that `signoff` does not make (see Own checks), on the layout before the spare cells |
| `make own-checks-test` | Each own check on its bad inputs in `tests/cases`, which must fail |

Make `build/` a link to a folder under /var/cache before you run the flow.
The CI script empties `build/` first.

## Own checks

Each check prints its progress and ends with one line that gives its figures
and PASS or FAIL. The line is also kept in `build/checks/NAME.result`, in the
form that `signoff/pending` takes. A missing file or tool, a crash or a time-out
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
as a spare, which may lie off the chains. `make spare-own-checks` runs all six
on the release's database, netlist and views, with the results in
`build/spare/checks`.

## RTL freeze

The RTL is frozen at commit c190b08. Its synthesis gives 41,327 cells (7,791
flip-flops) and 701,787 um2 of standard cells, with 503,096 um2 of SRAMs. At 52%
utilization the core is 1,800.96 um by 1,285.20 um (2,314,594 um2) and the die
is 1,864.32 um by 1,330.56 um. A later RTL change needs a reason from a report,
a review or a failing test.

Since release 1.2 the RTL, constraints, bench and model are locked with the
specification's limits, and so are release 1.3's patches and release 1.4's
spare scripts and plan. A later change is a patch in `eco/` that make applies
to a copy of the sources in `build/src`: `eco/rtl.patch` and `eco/bench.patch`
(release 1.3), `eco/release_clear.patch` and `eco/release_clear_bench.patch`
(release 1.5), and `eco/release_1_6.patch` and `eco/release_1_6_bench.patch`
(release 1.6). The patched RTL of release 1.6 synthesizes to 40,982 cells
(7,795 flip-flops) and 699,991 um2 of standard cells (`make synth`).

## Targets and results

The figures below come from `make signoff` at 6a94f2e (sign-off's report of
that run, and the own checks on the same layout), which ended SIGNOFF PASS.

| Target | Limit | Release 1.6 | Verdict |
|---|---|---|---|
| Cells | about 31,000 (ceiling 62,000) | 40,990 after sign-off's synthesis, 51,693 placed and routed | pass |
| Cycles per sample | at most 14.0 | 14.0 | pass |
| Latency | at most 42 core cycles | 31.82 | pass |
| Line and branch coverage | at least 90% | 99.75% lines, 95.91% branches | pass |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | pass |
| Die area | at most 2,480,600 um2 | 2,480,590 um2 (1,864.32 x 1,330.56 um) | pass |
| Setup and hold slack, all modes and corners | at least 0 | +0.395 ns setup (func, slow), +0.041 ns hold (fast) | pass |
| Power | at most 52.0 mW | 51.28 mW (typical, workload run) | pass |
| Standard-cell area | at most 950,000 um2 | 936,851 um2 with 460 spare cells | pass |
| IR drop | at most 3% | 0.19% (2.24 mV), static | pass |
| Clock insertion and skew | 2.7 ns, 0.6 ns | 2.12 ns mean arrival, 0.42 ns skew (sign-off); 2.40 ns and 0.52 ns (own check, flow's extraction) | pass |
| Clock-pin slew, typical | at most 150 ps | 120.4 ps | pass |
| Gate simulation | every bench run on both netlists | 24 of 24 | pass |
| DRC, LVS, antenna, routing | clean | 0 DRC violations, LVS clean, 0 router violations, antenna check passed | pass |
| Conformance | all three zero | 0 unpadded cells, 0 clock wire below Metal4, 0 reserved-track shapes | pass (own check) |

CI runs the RTL lint, the rules, stage-check and own-check self-tests, the
release's bench, `signoff run --only lock,design,bench,coverage,mutants`, the
release 1.6 cases on release 1.5's RTL, synthesis, the flow through placement,
the floorplan check, `signoff run --early` on the placed database, the reset
check on the synthesized netlist and the scan shift on the placed database, in
about 11 minutes. `make signoff` from an empty cache builds every stage and
then runs sign-off and the own checks on the release's layout: 105 minutes at
four threads from a clean clone at 6a94f2e, with a second clean run beside it.

## Known limits

- The power goal of 52.0 mW is met by 0.72 mW (51.28 mW in the run at
  6a94f2e), on an activity from a simulation without cell delays.
- The assertion `a_whole_sample` in the statistics mixer fails at 4 ns in an
  RTL run with random initial values (`+verilator+rand+reset+2`, seed 1),
  because a synchronized reset can start high before the reset at the
  port reaches it. Sign-off's RTL runs start from zero and its gate runs have
  no assertions, so no check sees it.
- The flow's own fanout count includes antenna diodes, so the repair stage
  logs a clock buffer with seven diodes on its net as over the limit of 8.
  Sign-off leaves diodes out.
- The spare stage reads its router and legalizer procedures from
  `eco/functional.tcl` (`eco/procs.tcl`), which repeats procedures of
  `flow/eco.tcl`, so they stand in two copies, and its router report keeps
  that script's names (`5_2_functional_drc.rpt`).
- Branch coverage is 95.9%. Of the 21 branches missed, 19 are false arms under
  clock gates that open only on their condition (record "Release 1.3"), one is
  the pairing state machine's unreachable default, and one is the register
  file's return to idle with no request waiting (`sic_regs.sv`, line 241).
- Mutants 23, 24, 25, 93 and 96 survive sign-off's mutants check, which
  passes. Mutants 24, 93 and 96 change only what an SRAM shows while it writes
  or idles, and no reader samples it then. Mutant 23 inverts a bit of the
  receive image stage's sample credit as it counts down. A larger credit only
  lets the next receive sample wait in the one-sample register ahead of its
  frame, in order. Mutant 25 leaves `u_sync_conv_reset.q` out of the core
  reset, which delays the core side's FIFO reset by a cycle inside a core
  reset. These are argued, and no proof was run (record "Release 1.6").
- The flag of release 1.3 gated with `link_down` is not caught by the bench:
  the gate can drop a flag only in the cycle in which `link_down` rises, when
  the sample cannot leave on `cv_out_*` either, and the specification leaves
  the flag of such a sample free.
- The release 1.6 cases run at the ends of `reset_axi`, `reset_conv`,
  `readback` and `subband` and start from the state that those runs leave. On
  release 1.5's RTL, `readback` fails on its tie check before its block-end
  case reaches its own errors, so `make release-bench-test` alone does not
  show that this case catches release 1.5; its log does.
- A push or a clear of a FIFO pointer that a reset cuts at a clock edge can
  leave that pointer unsettled for a cycle. The other domain's copy of the
  reset normally falls first, but this is argued, not timed (design plan,
  section Flush handshake).
- In release 1.4 the spare flip-flops needed a row gap of 37 sites, which is
  rare near the middle of the block. They lie up to 116 um from their
  clusters' gates, and the subtractor's `smp_dec_last` is 247 um from the
  nearest one (record "Spare cells").
- The clock tree script (`flow/cts.tcl`, about 1,000 lines) lays the trunks,
  spine and taps, copies the clock gates, splits the nets over the fanout
  limit, sizes the buffers of early leaf groups and balances the leaf trees in
  its own code. The stock tree builder builds only the leaf trees, because it
  balances each tree from its own root and cannot balance trees on separate
  roots against each other, it gives every buffer the same cell, and it
  cannot lay a trunk along a chosen path round the SRAM rows.
- Leaf clock drivers are sized on global route's estimate at 0.20 ns, slow
  corner, in the leaf stage and again after the repairs at global route. The
  bound rests on the run at bd51832, where the extracted slew at the typical
  corner was 0.45 to 0.72 of that estimate on 903 of 904 clock nets, and 0.83
  on the one that ran round an SRAM. In the run at 6a94f2e the worst register
  clock pin read 120.4 ps against 150.
- Sign-off's slew limit applies at register clock pins. Three nets above the
  leaf level, which feed buffers and clock gates, stay over the leaf bound at
  the strongest buffer on global route's estimate (up to 0.273 ns, slow
  corner, `clknet_0_u_datapath.u_subtract.head_clk_split3`, which reaches a
  copied leaf driver round C0). No check judges slew at those inputs.
- SRAM clocks lead the registers by 0.2 ns, because a clean rebuild of release
  1.1 read 0.62 ns of skew where the tree stage had estimated 0.44 ns.
- `optimize_mirroring` in the clock tree stage does not repeat exactly. In
  ten runs of `make cts` at four threads from the same placed database, five
  mirrored 25,880 instances and five 25,881, with the same netlist and the
  same `4_cts.rpt`.
- The coefficient SRAM rows block every vertical layer across 44% of the core
  width, and nets between the lane bands and the middle band go round their
  west ends. Release 1.6's placement overflowed global route there at the
  earlier layer adjustments, and a later netlist may again. The one move tried,
  `SRAM_ARRANGEMENT=edges`, did not pass global route in three runs (record
  "Coefficient SRAM arrangement"), so `rows` stays the default.
- Rows stop 30 um short of every SRAM, so no diode can sit beside an SRAM
  pin. The route stage buffers a pin that its diode rounds leave over the
  antenna ratio (one pin, `u_bank_a_hi`'s `A_DIN[39]`, in an early release
  1.6 trial; in the run at 6a94f2e three diode rounds left none).
- The pin placer puts `clk_core` and `clk_axi` at y 26.46 and 29.82 um, one
  Metal5 track above the midway tracks that the floorplan asks for
  (`PPL-0070` in the floorplan log). The integration notes give the placed
  positions, and the abstract check passes on them.
- The conformance check exempts clock wire below Metal4 over a cell of the net
  or on the via stack at its pin (7,840 pieces, 4,469 um in all, in the run
  at 6a94f2e).
- An 11-line wire walk stands in both `flow/clock_nets.tcl` and
  `scripts/check_conformance.tcl`, so that the check does not share code with
  the flow that it judges.
