Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - first integration
     - 4a6a9be
     - synthesis, stopped
     -
     -
     -
     -
     -
     -
   * - first synthesis
     - 4d7a372
     - synthesis
     -
     -
     -
     -
     -
     - 748,280 cells, 503,096 macros
   * - placement
     - aa15713
     - placement
     - +0.072
     - 0.000
     - -0.693
     - 0 (trial global route)
     - 0 (check_placement)
     - 1,469,358
   * - select paths
     - d45d3c2
     - placement
     - +1.051
     - 0.000
     - -0.690
     - not run
     - 0 (check_placement)
     - 1,410,588
   * - first full pass
     - 33e189d
     - GDS, whole sign-off
     - -0.387
     - -0.916
     - -0.037
     - 0
     - 0
     - 2,480,600 die, 995,170 cells
   * - ECO, first run
     - 729894b
     - ECO, finish
     - -0.342 (own extraction)
     - -0.359
     - +0.052
     - 0
     - 0
     - 1,499,933 with SRAMs
   * - second pass (tree trial, kit Liberty)
     - ee61aa1
     - GDS, whole sign-off
     - -0.017
     - -0.017
     - -0.024
     - 0
     - 0
     - 1,004,300 cells
   * - third pass (sign-off Liberty, fitted wires)
     - 6693ae4
     - GDS, sign-off timing only
     - +0.002 (flow)
     - 0.000
     - -0.012
     - 0
     - 0
     - not recorded
   * - ECO on the third pass
     - 79bc09e
     - ECO, one round
     - +0.191 (flow)
     - 0.000
     - +0.048
     - 0
     - 0
     - not recorded
   * - closure run
     - be7d474
     - GDS, whole sign-off, own checks
     - +0.092
     - 0.000
     - +0.033
     - 0
     - 0
     - 2,480,590 die, 1,013,244 cells
   * - clock pass run
     - 278131f
     - GDS, whole sign-off, own checks
     - +0.365
     - 0.000
     - +0.034
     - 0
     - 0
     - 2,480,590 die, 1,016,374 cells
   * - closure run 2
     - eb1e2fd
     - GDS, whole sign-off, own checks, release
     - +0.365
     - 0.000
     - +0.034
     - 0
     - 0
     - 2,480,590 die, 1,016,387 cells
   * - SRAM arrangement edges, run 1
     - 3f0bf78
     - global route, stopped on overflow
     - +0.630 (tree)
     - 0.000
     - +0.125 (tree)
     - 1,041
     -
     -
   * - tie sharing
     - 8c2f0e4
     - detailed route
     - +0.267 (global route)
     - 0.000
     - +0.065
     - 0
     - 0
     - 966,328 cells (routed)
   * - release 1.1 rebuild
     - fcc22d3
     - GDS, whole sign-off, own checks (clock tree check failed)
     - +0.285
     - 0.000
     - +0.051
     - 0
     - 0
     - 2,480,590 die, 1,015,737 cells
   * - register gating
     - 930cc4a
     - finish, sign-off power only
     - +0.495 (ECO stage)
     - 0.000
     - +0.052 (ECO stage)
     - 0
     - 0
     - 705,692 cells (synthesis)
   * - release 1.2 candidates, first tries
     - dba7466, 3034dc0
     - detailed route and global route, stopped
     -
     -
     -
     -
     -
     -
   * - release 1.2 candidate 2
     - 08621fe
     - GDS, whole sign-off, own checks (clocks, die area and conformance failed)
     - +0.333
     - 0.000
     - +0.023
     - 0
     - 0
     - 2,492,120 die, 942,746 cells
   * - release 1.2 candidate 3
     - 2e10e47
     - GDS, whole sign-off, own checks (clocks and die area failed)
     - +0.303
     - 0.000
     - +0.040
     - 0
     - 0
     - 2,481,229 die, 945,834 cells
   * - release 1.2 candidate 4
     - bb8821c
     - GDS, whole sign-off, own checks (clocks open)
     - +0.415
     - 0.000
     - +0.037
     - 0
     - 0
     - 2,480,590 die, 941,677 cells
   * - release 1.2 run
     - 3e09c37, 7c4ab24
     - GDS, whole sign-off, own checks, release run
     - +0.492
     - 0.000
     - +0.039
     - 0
     - 0
     - 2,480,590 die, 942,457 cells
   * - release 1.2 rebuilt
     - 91a2842
     - GDS, whole sign-off, own checks
     - +0.492
     - 0.000
     - +0.039
     - 0
     - 0
     - 2,480,590 die, 942,457 cells
   * - release 1.3 ECO on the rebuild, and clean run
     - 328c587, a37d6e5
     - ECO, GDS, both sign-offs, own checks on both, release run; the same
       from an empty cache at a37d6e5
     - +0.484
     - 0.000
     - +0.040
     - 0
     - 0
     - 2,480,590 die, 943,780 cells
   * - release 1.4 spare ECO, release run
     - 540b3a8 then d92e588, 6bdcd2a
     - releases 1.2 and 1.3 from an empty cache, spare ECO, GDS, three
       sign-offs, own checks on three databases, release run
     - +0.483
     - 0.000
     - +0.040
     - 0
     - 0
     - 2,480,590 die, 948,592 cells
   * - release 1.6 trials
     - 99ee908 to 4ac5856
     - global route (overflow 87), then detailed route (0 violations, 0
       antenna nets after an antenna buffer); repair stage stopped
       (``GRT-0703``)
     - -0.301 (routed, flow's extraction)
     - -0.526
     - +0.003
     - 0
     - 0
     - 2,480,590 die, 937,693 cells before repair and spares

First integration
-----------------

``make synth`` on the first complete RTL stopped in ABC with
``cmd error: unknown command '-B'``: the generated ABC script held one word a
line, so ``map -B 0.9`` was read as two commands. The script writer has since been
changed to write one command a line. With that change (commit after da92896)
synthesis maps the whole design through ABC, ties and ``splitnets``, and then
stops in the per-unit cell count (``stat -json`` under ``tee``) with ``ERROR: TCL
interpreter returned an error``, so no netlist is written and no count exists
yet. ``make test`` stopped while compiling the Verilator bench, with
``c++: internal compiler error: Segmentation fault`` in ``Vsic_tb_sic_tb__0.o``
at ``-O1``. No bench run, cell count, floorplan or placement exists yet.

The count per unit and the choice of LANES are in the record First synthesis and the choice of LANES.

Placement
---------

The flow ran from the synthesized netlist through placement at the slow corner
with ideal clocks, and every path meets setup with 0.072 ns to spare. Each
stage now checks its database in both modes, and eight scan chains are
stitched by location. The hold figure is the SRAMs' data-input hold time before
any clock tree. Area counts the standard cells (966,262 um2) and the SRAMs
(503,096 um2). The early sign-off run fails only its ``sdc`` check, on port
budgets that the sign-off configuration does not give. The Placement run record
has the worst paths, the wall times and what was not checked.

Select paths
------------

The RTL moved the selects out of the cycles of the multipliers and adders that
they fed, with the port cycle counts unchanged. WNS went from +0.072 to +1.051 ns and
the synthesized count from 47,264 to 41,327 cells. The Select paths before the
multipliers run record has the paths, the changes and what was not checked.

The first pass to GDS and the whole sign-off run are in the record First full pass.

ECO, first run
--------------

The new ECO stage repaired the routed database of the first full pass in three
rounds. Slew misses went from 73 to none, the antenna net was repaired and fast
hold became +0.052 ns. Setup at the slow corner stayed at -0.342 ns on the
flow's own extraction, on the register read-back path. The record ECO on the
first full pass has the rounds, the router problems that were found and what
was not checked.

Closure
-------

The classes of the first full pass were fixed at their causes, one record each:
Padding, Clock tree fanout and slew, Antennas, Setup and hold closure (with
Correlation), ECO with extraction in its own session, and Clock wire below
Metal4. The closure run passed sign-off and every own check but the
conformance report, whose clock wire figure stays open (record Closure run and release 1.0).
The clock pass run brought the clock wire figure to zero and failed sign-off
on two slew pins (record Clock pass run). The ECO's slew mend met them (record
Slew misses left by repair), and closure run 2, one uninterrupted ``make
signoff`` at eb1e2fd, ended SIGNOFF PASS with every own check passing and
every conformance figure at zero (record Closure run 2, with the worst paths
in ``runs/closure_2_paths.txt``).

Coefficient SRAM arrangement
----------------------------

The floorplan stage takes ``SRAM_ARRANGEMENT``. The present ``rows`` stay the
default. ``edges`` puts the coefficient SRAMs in pairs along the north and
south edges, the inner ones facing the middle of the east half. It placed with
500 crossing nets against 531, but its global route left an overflow of 1,041
over and between the south pair, and two runs that limited the rows between
each pair failed in the clock tree stage. The record Coefficient SRAM
arrangement has the table and what was not run.

Tie sharing
-----------

The placement stage now shares each tie cell between up to eight neighbouring
loads, which leaves 1,247 tie cells in place of 8,082 and 49,606 um2 less
cell area at placement. The run went through detailed route with overflow 0,
0 router violations and 0 antenna nets. The area target of 950,000 um2 is not
met by this change (record Tie cell sharing).

Release 1.1 rebuild
-------------------

A clean ``make signoff`` of release 1.1 (fcc22d3) ended SIGNOFF PASS with 29
passed and 61.53 mW, but the own clock tree check failed::

    check-clock-tree: insertion 2.53 ns (at most 2.7), skew 0.62 ns (at most 0.6), 7077 clock pins, parasitics SPEF final_slow.spef, FAIL

The latest pin was the clock of SRAM u_bank_a_lo at 2.526 ns, where the tree
stage had estimated 2.265 ns. Its tree buffer drives 0.303 pF to the delay
chain at the SRAM's clock pin, and that wire routed slower than estimated.
Closure run 2 at the same commit had read 2.35 ns and 0.44 ns, so the figure
varies between runs (the clock tree stage's ``optimize_mirroring`` does not
repeat exactly). SRAM clocks now lead the registers by 0.2 ns
(``CTS_SRAM_LEAD``).

Power and area
--------------

Release 1.2 takes power from 61.4 to at most 52 mW and standard-cell area to
at most 950,000 um2 on the same outline. The levers have records of their own:
Clock tree sizing, Register clock gating, Coefficient SRAM arrangement and Tie
cell sharing. The first two candidate runs of release 1.2 were stopped, because
the shared tie nets carried the names of their cells, and the netlist written
from such a database stopped Yosys in sign-off's simulation::

    ERROR: Failed to detect width for identifier \tie_sg13g2_tielo_111!

Each tie net now takes the suffix ``_out``.

Release 1.2
-----------

Two uninterrupted ``make signoff`` runs met the power and area goals: 51.88 mW
and 942,746 um2 at 08621fe, 50.45 mW at 2e10e47. Both failed on clock slew at a
few register clock pins and on the die area, which the gated RTL had grown by
one to seven site columns. The floorplan now keeps release 1.1's core.
Candidate 4 (bb8821c), on that core, failed only clock slew, at three pins.
Leaf clock drivers are now sized on global route's estimate, and a trunk net
that the clock pass leaves with a violation routes again alone. The release
run (3e09c37, signed off at 7c4ab24) ended SIGNOFF PASS with 51.94 mW and
942,457 um2 (record Release 1.2).

Release 1.3
-----------

Release 1.2 built again from an empty cache at 91a2842 gave the release run's
layout byte for byte (record Release 1.2 rebuilt). On it the limiting flag ECO
added 164 cells, removed 32 and moved none, and ``sic_clip`` ended SIGNOFF PASS
with 51.97 mW and 943,780 um2 (records Limiting flag ECO and Release 1.3).

Release 1.4
-----------

Releases 1.2 and 1.3 built again from an empty cache at 540b3a8 gave release
1.3's clean run byte for byte. On them the spare ECO added 21 clusters, 420
spares and 2 antenna diodes, and moved or removed no cell, and ``sic_spare``
ended SIGNOFF PASS with 51.972 mW and 948,592 um2 (records Spare cells and
Release 1.4). One ``make signoff`` of d92e588 from a second empty cache gave
the same verdicts, netlists and release 1.4 database.

Release 1.5
-----------

Releases 1.2 to 1.4 built again from an empty cache at d9ab34e gave release
1.4's clean run byte for byte. On them the metal-only fix joined one spare mux
and routed four nets on Metal1 to Metal4, with no cell added, removed, moved
or resized and Metal5 and the top layers unchanged. ``sic_metal`` passed every
check but ``rtl``, with 51.973 mW and 948,592 um2, in two ``make signoff``
runs with the four sign-offs side by side, and ``rtl`` failed the second time
on ``sic_spare`` too, whose inputs had passed it before (records Metal-only
fix and Release 1.5). Alone, in the release run at 2f97073, ``rtl`` passed
and ``sic_metal`` ended SIGNOFF PASS, and ``make signoff`` now runs it after
the other three.

Release 1.6
-----------

Release 1.6 is a new run of the flow on the frozen sources with the patches of
releases 1.3, 1.5 and 1.6. Its netlist overflowed global route round the west
ends of the coefficient SRAM rows until the Metal2 and Metal3 adjustments were
lowered, and left one SRAM pin over the antenna ratio, which now takes a
buffer. The repair stage then stopped with ``GRT-0703``, also on a route
database without that buffer, so release 1.6 has not reached sign-off (record
Release 1.6).

