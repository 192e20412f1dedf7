Closure run and release 1.0
===========================

A clean clone of main at be7d474, with ``build/`` a link to an empty folder
under /var/cache, built every stage at four threads and ran the whole sign-off
with ``--record`` (``runs/signoff.csv``) and the own checks. The run was
started as ``make route`` at 4c0f340. The ECO stage landed while it routed,
and ``make signoff`` then ran at be7d474 in the same folder. That commit
changed no input of an earlier stage, and the content stamps rebuilt none.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Rules, synthesis
     - 30 s
     - 41,335 cells in sign-off's count, 7,791 flip-flops
   * - Floorplan, scan, grid
     - 20 s
     - core 1,800.96 x 1,285.20 um
   * - Placement
     - 3 min
     - 0 unpadded
   * - Clock tree
     - 4 min
     - insertion 2.403 ns, skew 0.278 ns (estimates), 10 split buffers, 0 unpadded
   * - Global route
     - 12.5 min
     - overflow 0, WNS +0.349 ns, hold +0.204 ns (slow) and +0.071 ns (fast), 38 diodes, 0 unpadded
   * - Detailed route
     - 26 min
     - 0 violations, 19 antenna nets repaired in one round, 0 left, 0 unpadded
   * - ECO
     - 40 s
     - nothing to repair
   * - Fill, extraction, GDS, views
     - 2 min
     - reserved tracks open in the abstract: 972 of 972 on Metal4, 793 of 793 on Metal5
   * - Sign-off
     - 26 min
     - DRC 26 min of the run at ten jobs

Sign-off's verdict:

.. code-block:: text

   SIGNOFF PASS sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks:

.. code-block:: text

   check-reset-x: 4 reset steps, 0 X or Z samples on 11 control outputs, PASS
   check-scan: 8 chains, 7791 flip-flops, 8303 bits compared, 0 wrong (0 unknown), 0 clock pins without the shift clock, PASS
   check-clock-tree: insertion 2.49 ns (at most 2.7), skew 0.52 ns (at most 0.6), 7077 clock pins, parasitics SPEF final_slow.spef, PASS
   check-outline: utilization 52.06%, die 1864.32 x 1330.56 um, aspect 1.401 east-west, PASS
   check-conformance: unpadded cells 0, clock wire below Metal4 2384, reserved-track shapes 0, FAIL
   check-abstract: Metal4 972 reserved tracks, 972 open outside the SRAMs, Metal5 793 reserved tracks, 793 open outside the SRAMs, 225 signal pins, supply on TopMetal2, 0 pin faults, PASS

``make signoff`` therefore failed on the conformance report, and the block is
not signed off. ``signoff run signoff/sic.toml --release`` on the same build,
with an output folder of its own, gave:

.. code-block:: text

   SIGNOFF PASS sic: 30 passed; not applicable: frozen, rebuilt, levels, faults

That build at be7d474 is release 1.0, with the clock wire figure open. The clock wire figure is recorded in "Clock wire below
Metal4".

Main figures against the first full pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass
     - Closure run
   * - Setup slack, slow
     - -0.387 ns
     - +0.092 ns
   * - Hold slack, worst corner
     - -0.037 ns (fast)
     - +0.033 ns (fast)
   * - Slew, fanout, capacitance misses
     - 73, 29, 0
     - 0, 0, 0
   * - Antenna nets
     - 1
     - 0
   * - Unpadded listed cells
     - 1,884
     - 0
   * - Clock wire below Metal4, counted
     - 3,219 (old rule)
     - 2,384
   * - Insertion delay, skew (extracted, slow)
     - 2.31 ns, 0.49 ns
     - 2.49 ns, 0.52 ns
   * - IR drop, VDD and VSS
     - 0.21%, 0.23%
     - 0.24%, 0.26%
   * - Power, workload, typical
     - 59.5 mW
     - 61.3 mW
   * - Cell area
     - 995,170 um2
     - 1,013,244 um2

Insertion delay and skew rose with the deeper tree (a buffer every 100 um
and the fanout split), and power and cell area with its buffers. IR drop
follows the power. The fourth pass, built from the same commits in another
folder just before, gave the same slack, clock and conformance figures.
