Tie cell sharing
================

Every scan flip-flop without a reset in the RTL holds its ``RESET_B`` pin
high through a tie cell (6,977 of the 7,146 high loads). The other loads are
constant SRAM inputs, the reset of the one lockup latch, five logic inputs and
one output port. Synthesis maps the constants with ``hilomap -singleton``, which leaves 11
sg13g2_tiehi and 4 sg13g2_tielo cells with 7,145 and 944 loads on the scan
database. The placement stage then ran ``repair_tie_fanout`` for each master.
On the placed database of the present flow (fcc22d3, ``/work/base/build``)
that gives 7,146 sg13g2_tiehi and 936 sg13g2_tielo cells with one load each,
58,656 um2 of the 906,870 um2 of standard cells.

Cause
-----

``repair_tie_fanout`` accepts ``-max_fanout``, but its Tcl procedure parses
the option and never passes it on. The resizer call takes the port, the
separation and the verbose flag alone, and gives each load its own tie cell.
A run on the scan database of this change with ``-max_fanout 8 -separation
5`` confirmed it:

.. code-block:: text

   [INFO RSZ-0042] Inserted 7145 tie sg13g2_tiehi instances.
   [INFO RSZ-0042] Inserted 944 tie sg13g2_tielo instances.
   after -max_fanout 8: sg13g2_tiehi 7145 cells, 7145 loads, at most 1 loads on one net

The stock command has no clustering by location, so it cannot serve.

Change
------

``share_ties`` in ``flow/ties.tcl`` takes the place of the command, after
timing-driven global placement and before ``repair_design``. For each tie
master it frees every load of the synthesized cells. It then walks the loads
in order of x. Each free load starts a group that takes the nearest free loads
within ``TIE_DISTANCE`` on either axis, up to ``TIE_MAX_LOADS`` loads, and one
new tie cell is placed at the centre of the group. The detailed placement of
the stage legalizes the new cells with the padding of the listed cells. A tie
cell that drives an output port keeps the port and nothing else (one
sg13g2_tielo here).

``TIE_MAX_LOADS`` is 8, the kit's default fanout limit, which sign-off judges.
The tie cells carry no capacitance limit of their own, and 8 reset pins load a
cell with 39 fF against the default limit of 0.3 pF, so nothing calls for
fewer. ``TIE_DISTANCE`` is 30 um. Three distances were tried on the loads of
the base placed database, before legalization:

.. list-table::
   :header-rows: 1

   * - Distance (um)
     - sg13g2_tiehi cells
     - sg13g2_tielo cells
     - Longest tie net, HPWL (um)
   * - 20
     - 1,515
     - 228
     - 57.6
   * - 30
     - 1,099
     - 162
     - 82.7
   * - 40
     - 966
     - 124
     - 115.0

At 30 um the longest net stays near that of the present flow (88.6 um, a tie
cell kept out of an SRAM halo), and 40 um would save only 171 more cells
(1,241 um2). Neither distance comes near the antenna limit. A reset gate
(0.3276 um2) allows about 65 um2 of metal at the cumulative ratio of 200,
about 330 um of Metal2, even before the tie cell's diffusion (0.39 um2) raises
the ratio.

Results
-------

The run is ``make place``, ``make cts grt`` and ``make route`` at four
threads on commit 8c2f0e4, with synthesis and rules copied from the base
build at fcc22d3 (same inputs, same stamps). The base column is the present
flow's build at fcc22d3, which was run to the clock tree. Its global route
log is empty, so the global route and route figures of the present flow are
those of closure run 2 (eb1e2fd, whose flow files equal fcc22d3's).

.. list-table::
   :header-rows: 1

   * - Figure
     - Present flow
     - Tie sharing
   * - Tie cells (tiehi, tielo)
     - 8,082 (7,146, 936)
     - 1,247 (1,085, 162)
   * - Loads per tie net
     - 1
     - at most 8; mean 6.6 (tiehi) and 5.8 (tielo); 8 on 662 tiehi nets
   * - Tie cell area
     - 58,656 um2
     - 9,050 um2
   * - Area at placement (``report_design_area``, with SRAMs)
     - 1,409,966 um2
     - 1,360,360 um2
   * - Standard cells at placement, after the clock tree
     - 906,870, 975,082 um2
     - 857,264, 925,511 um2
   * - Standard cells after detailed route
     - not run
     - 966,328 um2
   * - Placed WNS, TNS, worst hold (slow)
     - +1.083, 0.000, -0.669 ns
     - +1.121, 0.000, -0.678 ns
   * - Longest tie net, HPWL, placed
     - 88.6 um
     - 95.8 um
   * - Tie nets, HPWL in all, placed
     - 80,926 um
     - 67,005 um
   * - Legalization at placement, mean and total displacement
     - 3.5 um, 186,524 um
     - 2.8 um, 133,496 um
   * - Clock tree WNS after repair (slow)
     - +0.531 ns
     - +0.146 ns
   * - Global route overflow
     - 0 (closure run 2)
     - 0
   * - Global route WNS, worst hold (slow, fast)
     - +0.304, +0.177, +0.066 ns (closure run 2)
     - +0.267, +0.227, +0.065 ns
   * - Diodes at global route
     - 47 (closure run 2)
     - 40
   * - Clock pass, nets held, violations
     - 1,254, 0 (closure run 2)
     - 1,304, 0
   * - Antenna nets after detailed route (first pass, left)
     - 18, 0 (closure run 2)
     - 21, 0 (none of them a tie net)
   * - Router violations
     - 0 (closure run 2)
     - 0

Lines from the placement and global route logs of this run:

.. code-block:: text

   ties: sg13g2_tiehi, 7146 loads on 1085 cells, at most 8 loads within 30.0 um; 0 cells kept for ports
   ties: sg13g2_tielo, 935 loads on 161 cells, at most 8 loads within 30.0 um; 1 cells kept for ports
   Design area 1360360 um^2 59% utilization.
   Placement at the slow corner: WNS 1.121 ns, TNS 0.000 ns, worst hold slack -0.678 ns
   Global route: overflow 0 after 82 s
   Antenna check at global route: 0 nets over the ratio
   Global route, final, slow corner: WNS 0.267 ns, TNS 0.000 ns, worst hold slack 0.227 ns
   Detailed route, first pass: 0 violations after 1062 s
   Antenna check after routing: 21 nets over the ratio, repair round 1
   Antenna check after routing: 1 nets over the ratio, repair round 2
   Detailed route: 0 violations, 0 antenna nets

The antenna reports after the first pass and after round 1 name no tie net
(the one net left for round 2 was ``net11516``). The detailed route took
1735 s in all.

The placement saves 49,606 um2, which is exactly 6,835 tie cells of
7.2576 um2. ``make check-floorplan`` passed 13 of 13 and ``make
stage-checks-test`` 10 of 10 on this build. ``signoff run signoff/sic.toml
--early build/pnr/4_place.odb --out build/signoff/early`` ended as an early
run does, with nothing failed:

.. code-block:: text

   SIGNOFF PARTIAL sic (not signed off): 4 passed; not applicable: placement; not run: design, ...

Global route usage with the shared ties (final congestion report):

.. code-block:: text

   Metal2          180014         94978           52.76%             0 /  0 /  0
   Metal3          305029        163563           53.62%             0 /  0 /  0
   Metal4          328263         75988           23.15%             0 /  0 /  0
   Metal5          390818         94465           24.17%             0 /  0 /  0

The clock tree WNS fell from +0.531 to +0.146 ns, though placement is the
same up to the tie step and only the legalization and buffering after it
differ. The paths were not compared. Global route repair brought WNS back to
+0.267 ns.

Area target
-----------

The target is a cell area of at most 950,000 um2 in sign-off's count, which
was 1,016,387 um2 for release 1.1 (closure run 2). Less 49,606 um2 it would be
about 966,800 um2 (an estimate, which assumes that the stages after placement
add what they added in closure run 2). The routed database of this run already
holds 966,328 um2 of standard cells, before the ECO. Every tie cell of release
1.1 together is 58,656 um2, so even no tie cells at all would leave about
957,700 um2. The target cannot be met by tie sharing alone.

Not run
-------

- The ECO, finishing, GDS, views and the whole sign-off, so sign-off's cell
  area, DRC, LVS and electrical checks were not run on this change.
- Global route of the present flow at fcc22d3 (its log in the base build is
  empty). Congestion near the flip-flops was not compared gcell by gcell.
  The comparisons are the tie nets' HPWL and the legalization displacement at
  placement above. The usage by layer of closure run 2 is not recorded.
- The cause of the lower clock tree WNS.
- The scan, reset and conformance own checks.
