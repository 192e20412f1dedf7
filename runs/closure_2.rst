Closure run 2
=============

This run is one uninterrupted ``make signoff`` from a clean clone at eb1e2fd,
with ``build/`` a link to an empty folder under /var/cache, at four threads.
It rebuilt every stage from synthesis through the ECO, finishing and the
views, ran the whole sign-off with ``--record`` and then the own checks.
It differs from the clock pass run (record "Clock pass run") in the ECO's
slew mend (record "Slew misses left by repair") and in the conformance
check's reading of router patches.

An earlier clean run at da42c96 (run B) had the same figures at every stage
and the same sign-off figures; its sign-off failed only because the
electrical row was still in ``signoff/pending`` with nothing failing under
it. That row was then removed (eb1e2fd).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis to placement
     - 4 min
     - WNS +1.083 ns at placement (slow corner)
   * - Clock tree
     - 4 min
     - 2,864 cells on 1,254 nets above the leaf level, 672 moved to free
       Metal4 columns; insertion 2.374 ns, skew 0.301 ns (estimates);
       0 unpadded
   * - Global route
     - 15 min
     - overflow 0, WNS +0.304 ns, hold +0.177 ns (slow) and +0.066 ns
       (fast), 47 diodes, 0 unpadded
   * - Clock pass
     - 15 min
     - 0 violations, 1,254 nets held
   * - Detailed route
     - 23 min
     - 0 violations (first pass 1,010 s), one antenna round (323 s),
       0 antenna nets; clock wire above the leaf level on Metal4 (46,322 um)
       and Metal5 (50,026 um) only
   * - ECO
     - 8 min
     - one round: 2 slew violators mended (one buffer beside an a21oi_2,
       one buf_2 to buf_4), hold at fast from -0.002 to +0.034 ns, fanout
       violators from 1 to 0; 0 left
   * - Finishing, GDS, views
     - 1 min
     -
   * - Sign-off
     - 28 min
     - SIGNOFF PASS, 29 passed (DRC 1,570 s)
   * - Own checks
     - 4 min
     - 6 of 6 pass

Own checks:

.. code-block:: text

   check-reset-x: 4 reset steps, 0 X or Z samples on 11 control outputs, PASS
   check-scan: 8 chains, 7791 flip-flops, 8303 bits compared, 0 wrong (0 unknown), 0 clock pins without the shift clock, PASS
   check-clock-tree: insertion 2.35 ns (at most 2.7), skew 0.44 ns (at most 0.6), 7077 clock pins, parasitics SPEF final_slow.spef, PASS
   check-outline: utilization 52.06%, die 1864.32 x 1330.56 um, aspect 1.401 east-west, PASS
   check-conformance: unpadded cells 0, clock wire below Metal4 0, reserved-track shapes 0, PASS
   check-abstract: Metal4 972 reserved tracks, 972 open outside the SRAMs, Metal5 793 reserved tracks, 793 open outside the SRAMs, 225 signal pins, supply on TopMetal2, 0 pin faults, PASS

The conformance check now reads the router's patches as well. Its split by
cause:

.. code-block:: text

   conformance:   over a cell of the net         7806 segments   4449.420 um, exempt
   conformance:   at a cell pin's via stack       476 segments    271.320 um, exempt
   conformance:   at another via stack              0 segments      0.000 um, counted
   conformance:   planar run                        0 segments      0.000 um, counted
   conformance: 8282 clock wire segments below Metal4 exempt, 4720.740 um, 0 counted on 0 nets, 0.000 um

On the clock pass run's final database, which the same check read with and
without patches, all 8,282 exempt pieces are patches: the wire paths alone
give none.

Worst setup and hold slack per mode and corner at sign-off; the paths, with
the clock expanded, are in ``runs/closure_2_paths.txt``
(``scripts/worst_paths.py build/signoff/full/timing``):

.. code-block:: text

   setup/func/slow_1p08V_125C: +0.3646 ns
   hold/func/slow_1p08V_125C: +0.1485 ns
   setup/func/typ_1p20V_25C: +3.2168 ns
   hold/func/typ_1p20V_25C: +0.0838 ns
   setup/func/fast_1p32V_m40C: +3.4266 ns
   hold/func/fast_1p32V_m40C: +0.0340 ns
   setup/shift/slow_1p08V_125C: +6.2004 ns
   hold/shift/slow_1p08V_125C: +0.1485 ns
   setup/shift/typ_1p20V_25C: +7.2259 ns
   hold/shift/typ_1p20V_25C: +0.0838 ns
   setup/shift/fast_1p32V_m40C: +7.7914 ns
   hold/shift/fast_1p32V_m40C: +0.0340 ns

Main figures against the clock pass run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock pass run
     - Closure run 2
   * - Verdict
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS
   * - Setup slack, slow
     - +0.365 ns
     - +0.365 ns
   * - Hold slack, worst corner
     - +0.034 ns (fast)
     - +0.034 ns (fast)
   * - Slew, fanout, capacitance misses
     - 2, 0, 0
     - 0, 0, 0
   * - Conformance figures
     - 0, 0, 0
     - 0, 0, 0 (router patches read)
   * - Insertion delay, skew (extracted, slow)
     - 2.35 ns, 0.44 ns
     - 2.35 ns, 0.44 ns
   * - 0.23% drop, worst rail
     - 0.23%
     - 0.23%
   * - Power, workload, typical (estimate)
     - 61.4 mW
     - 61.4 mW
   * - Cell area
     - 1,016,374 um2
     - 1,016,387 um2

The whole run took 100 minutes at four threads, sign-off at ten jobs. ``signoff run signoff/sic.toml --release``
on the same build, with an output folder of its own, gave:

.. code-block:: text

   SIGNOFF PASS sic: 30 passed; not applicable: frozen, rebuilt, levels, faults

That build at eb1e2fd is release 1.1.

The route checks self-test (``make route-checks-test``) ran with the test
script of cb8672c on run B's checkout and databases, whose stage figures equal
this run's: 8 of 8 cases stopped as expected, after two fixes to the test
itself (it moved a tree cell that the clock tree stage had locked, and its
views case gave no mode).
