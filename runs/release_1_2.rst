Release 1.2 candidates
======================

Release 1.2 is to bring the workload power from 61.4 mW to at most 52 mW and
the standard-cell area to at most 950,000 um2 on release 1.1's outline, with
everything else that release 1.1 meets still met. Two candidate runs, each one
uninterrupted ``make signoff`` from a clean clone with ``build/`` a link to an
empty cache folder at four threads, met both goals. Neither is signed off, so
release 1.1 (eb1e2fd) stays the release.

* Candidate 2 (08621fe): clock tree sizing, tie sharing, register gating and
  an SRAM clock lead of 0.2 ns. Candidate 1 (dba7466) was stopped for the tie
  net names (record Runs, section Power and area).
* Candidate 3 (2e10e47): candidate 2 with the statistics pipelines and the
  coefficient word and read capture registers gated on the cycles that read
  them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (closure run 2, eb1e2fd)
     - Candidate 2 (08621fe)
     - Candidate 3 (2e10e47)
   * - Sign-off
     - PASS, 29 passed
     - FAIL: clocks, goals (die area); own conformance check failed
     - FAIL: clocks, goals (die area); own clock tree check failed
   * - Power, workload run, typical (estimate)
     - 61.43 mW
     - 51.88 mW
     - 50.45 mW
   * - Clock tree buffers
     - 15.18 mW (rebuild)
     - 9.28 mW
     - 9.53 mW
   * - Scan flip-flops
     - 22.32 mW (rebuild)
     - 19.02 mW
     - 17.15 mW
   * - Repair buffers
     - 5.44 mW (rebuild)
     - 4.96 mW
     - 5.08 mW
   * - Standard-cell area
     - 1,016,387 um2
     - 942,746 um2
     - 945,834 um2
   * - Tie cells
     - 8,082
     - 1,238
     - 1,242
   * - Die
     - 1,864.32 x 1,330.56 um
     - 1,867.68 x 1,334.34 um
     - 1,864.80 x 1,330.56 um
   * - Worst setup slack
     - +0.365 ns
     - +0.333 ns
     - +0.303 ns
   * - Worst hold slack
     - +0.034 ns
     - +0.023 ns
     - +0.040 ns
   * - Clock tree check, extracted slow corner
     - 2.35 ns, 0.44 ns
     - 2.38 ns, 0.50 ns
     - 2.95 ns, 1.05 ns (failed)
   * - Clock pins over 0.15 ns slew, typical
     - 0
     - 4 (0.238 ns)
     - 39 (0.286 ns)
   * - Conformance: unpadded, clock wire below Metal4, reserved tracks
     - 0, 0, 0
     - 0, 10, 0
     - 0, 0, 0
   * - IR drop, worst rail
     - 0.23%
     - 0.20%
     - 0.24%
   * - Signal wire
     - 3.18 m
     - 3.07 m
     - 3.14 m
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Cycles a sample, latency
     - 14, 31.82
     - 14, 31.82
     - 14, 31.82

Power by class comes from ``make power-tables`` on each run's
``power/instances.tsv``.

What failed
-----------

* Die area. The floorplan stage sized the core from the synthesized area.
  The gated RTL synthesized to 705,794 um2 (candidate 2) and 702,264 um2
  (candidate 3) against 701,892 um2, so the core grew by 7 and 1 site columns
  and the die broke the limit of 2,480,600 um2 (2,492,120 and 2,481,229 um2).
  The floorplan stage now takes release 1.1's core of 1,800.96 x 1,285.20 um
  (``FLOORPLAN_CORE``), which holds the utilization at 52.23% for candidate 2's
  netlist. This has run through placement in CI, not through sign-off.
* Clock slew. The clock tree stage sizes the buffers of early leaf groups on
  placement estimates with a bound of 0.18 ns at the slow corner. In
  candidate 2 one register of net ``clknet_5_21_0_clk_core_tap_11_out_regs``
  sits 143 um from its ``sg13g2_buf_2`` driver and saw 0.238 ns at the
  typical corner. Candidate 3 gated the coefficient word, whose registers sit
  on longer leaf nets, and 39 pins went over. The ECO stage resizes only
  signal drivers, and a tree buffer that it resized would move its pins off
  the Metal4 columns that the clock pass routes. Both points are open.
* Conformance in candidate 2: 10 short pieces of Metal2 and Metal3 on the
  trunk net ``clk_core_trunk_2_out``, which the sizing does not touch.
  Release 1.1's rebuild read 0 on the same net, so the router's choice varies
  between runs.

* Clock tree in candidate 3: the own check read 2.95 ns of insertion at
  ``u_datapath.u_subtract.head[74]`` and 1.05 ns of skew, and sign-off's
  clock skew figure was 0.88 ns against 0.50 ns in candidate 2. The pipeline
  gates of candidate 3 were reverted on the main branch, which is candidate 2
  with the fixed outline.

The full sign-off of the present flow, with the fixed outline, has not been
run. ``tb/pending`` lists the clock slew and conformance items with these
figures.
