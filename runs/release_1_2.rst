Release 1.2
===========

Release 1.2 brings the workload power from 61.4 mW to at most 52 mW and the
standard-cell area to at most 950,000 um2 on release 1.1's outline, with
everything else that release 1.1 meets still met. Each run below is one
uninterrupted ``make signoff`` from a clean clone with ``build/`` a link to an
empty cache folder, at four threads.

* Candidate 2 (08621fe): clock tree sizing, tie sharing, register gating and
  an SRAM clock lead of 0.2 ns. Candidate 1 (dba7466) was stopped for the tie
  net names (record Runs, section Power and area).
* Candidate 3 (2e10e47): candidate 2 with the statistics pipelines and the
  coefficient word and read capture registers gated on the cycles that read
  them.
* Candidate 4 (bb8821c): candidate 2 on release 1.1's fixed outline.
* Release run (3e09c37): candidate 4 with leaf clock drivers sized on global
  route's estimate and the clock retry (section Fixes after the candidates).
  Its ``make signoff`` failed only on a pending row that matched nothing. The
  two rows were dropped at 7c4ab24, which changes no input of any stage, and
  ``make signoff`` on the same build folder at 7c4ab24 ran no stage again,
  ended SIGNOFF PASS with the six own checks passing, and was followed by
  ``signoff run signoff/sic.toml --release``. 7c4ab24 is release 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (closure run 2, eb1e2fd)
     - Candidate 2 (08621fe)
     - Candidate 3 (2e10e47)
     - Candidate 4 (bb8821c)
     - Release run (3e09c37, 7c4ab24)
   * - Sign-off
     - PASS, 29 passed
     - FAIL: clocks, goals (die area); own conformance check failed
     - FAIL: clocks, goals (die area); own clock tree check failed
     - OPEN: clocks (slew, pending row)
     - PASS, 29 passed; release run PASS, 30 passed
   * - Power, workload run, typical (estimate)
     - 61.43 mW
     - 51.88 mW
     - 50.45 mW
     - 51.91 mW
     - 51.94 mW
   * - Clock tree buffers
     - 15.18 mW (rebuild)
     - 9.28 mW
     - 9.53 mW
     - 9.53 mW
     - 9.53 mW
   * - Scan flip-flops
     - 22.32 mW (rebuild)
     - 19.02 mW
     - 17.15 mW
     - 19.07 mW
     - 19.07 mW
   * - Repair buffers
     - 5.44 mW (rebuild)
     - 4.96 mW
     - 5.08 mW
     - 4.68 mW
     - 4.71 mW
   * - Standard-cell area
     - 1,016,387 um2
     - 942,746 um2
     - 945,834 um2
     - 941,677 um2
     - 942,457 um2
   * - Tie cells
     - 8,082
     - 1,238
     - 1,242
     - 1,254
     - 1,254
   * - Die
     - 1,864.32 x 1,330.56 um
     - 1,867.68 x 1,334.34 um
     - 1,864.80 x 1,330.56 um
     - 1,864.32 x 1,330.56 um
     - 1,864.32 x 1,330.56 um
   * - Worst setup slack
     - +0.365 ns
     - +0.333 ns
     - +0.303 ns
     - +0.415 ns
     - +0.492 ns
   * - Worst hold slack
     - +0.034 ns
     - +0.023 ns
     - +0.040 ns
     - +0.037 ns
     - +0.039 ns
   * - Clock tree check, extracted slow corner
     - 2.35 ns, 0.44 ns
     - 2.38 ns, 0.50 ns
     - 2.95 ns, 1.05 ns (failed)
     - 2.34 ns, 0.50 ns
     - 2.29 ns, 0.46 ns
   * - Clock pins over 0.15 ns slew, typical
     - 0
     - 4 (0.238 ns)
     - 39 (0.286 ns)
     - 3 (0.181 ns)
     - 0 (0.127 ns at worst)
   * - Conformance: unpadded, clock wire below Metal4, reserved tracks
     - 0, 0, 0
     - 0, 10, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - IR drop, worst rail
     - 0.23%
     - 0.20%
     - 0.24%
     - 0.19%
     - 0.20%
   * - Signal wire
     - 3.18 m
     - 3.07 m
     - 3.14 m
     - 3.06 m
     - 3.07 m
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Cycles a sample, latency
     - 14, 31.82
     - 14, 31.82
     - 14, 31.82
     - 14, 31.82
     - 14, 31.82

Power by class comes from ``make power-tables`` on each run's
``power/instances.tsv``.

The release run's last lines::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_sample=14 bench_latency_cycles=31.82 synth_cells=41881 die_area_um2=2.4806e+06 core_area_um2=2.3146e+06 cell_area_um2=9.4246e+05 wire_length_um=3.0684e+06 power_mw=51.941 period_ns=8.695 setup_slack_ns=0.49211 hold_slack_ns=0.039294 timed_endpoints=33966 exceptions=8 excepted_endpoints=488 max_delays_ns=8.695
    SIGNOFF PASS sic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run's power by cell class (``make power-tables``):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - mW
   * - Scan flip-flops
     - 7,791
     - 19.07
   * - Clock tree buffers
     - 2,604
     - 9.53
   * - Logic
     - 34,017
     - 9.67
   * - SRAMs
     - 8
     - 8.49
   * - Repair buffers
     - 6,001
     - 4.71
   * - Clock gates
     - 159
     - 0.36
   * - Hold buffers
     - 374
     - 0.11
   * - Tie cells, lockup latch, fill, decap and antenna cells
     - 73,505
     - 0.00

What failed in the candidates
-----------------------------

* Die area. The floorplan stage sized the core from the synthesized area.
  The gated RTL synthesized to 705,794 um2 (candidate 2) and 702,264 um2
  (candidate 3) against 701,892 um2, so the core grew by 7 and 1 site columns
  and the die broke the limit of 2,480,600 um2 (2,492,120 and 2,481,229 um2).
  The floorplan stage now takes release 1.1's core of 1,800.96 x 1,285.20 um
  (``FLOORPLAN_CORE``). Candidate 4 and the release run kept the die at
  2,480,590 um2 with 52.23% utilization.
* Clock slew. The clock tree stage sizes the buffers of early leaf groups on
  placement estimates with a bound of 0.18 ns at the slow corner. In
  candidate 2 one register of net ``clknet_5_21_0_clk_core_tap_11_out_regs``
  sits 143 um from its ``sg13g2_buf_2`` driver. Global route took that net
  east round a blockage and back, about three times its Manhattan length, and
  the register saw 0.238 ns at the typical corner. Candidate 4 missed on the
  same lane's net (3 pins, 0.181 ns). Candidate 3 gated the coefficient word,
  whose registers sit on longer leaf nets, and 39 pins went over.
* Conformance in candidate 2: the clock pass left one Metal4 spacing
  violation between the double-width wire of trunk net
  ``clk_core_trunk_2_out`` and a reserved track, at the output pin of
  ``clk_core_trunk_2``. The router had taken the access point one track beside
  the midway one. The net then routed with the other nets and put 10 short
  pieces on Metal2 and Metal3.
* Clock tree in candidate 3: the own check read 2.95 ns of insertion at
  ``u_datapath.u_subtract.head[74]`` and 1.05 ns of skew, and sign-off's
  clock skew figure was 0.88 ns against 0.50 ns in candidate 2. The pipeline
  gates of candidate 3 were reverted on the main branch.

Fixes after the candidates
--------------------------

* Leaf clock drivers (``flow/grt_leaf.tcl``). A session ahead of the global
  route stage routes the tree stage's database. A tree buffer whose loads see
  more than 0.21 ns at the slow corner on that route takes the first stronger
  cell that brings them within it, and moves where its pins keep their Metal4
  columns. In candidate 2, the extracted typical-corner slew at the 101
  register clock pins over 0.15 ns on this estimate was 0.45 to 0.69 of it,
  so 0.21 ns keeps them within 0.15 ns. On candidate 2's tree database it took
  the driver above from ``sg13g2_buf_2`` to ``sg13g2_buf_4`` (0.344 to
  0.185 ns). In the release run it sized two, ``sg13g2_buf_4`` to
  ``sg13g2_buf_8`` (0.237 to 0.146 ns) and ``sg13g2_buf_2`` to
  ``sg13g2_buf_4`` (0.294 to 0.168 ns), both on lanes 2 and 3 of the
  multiplier. The session is separate because ``repair_design`` and
  ``repair_timing`` stopped with EST-0104 (inconsistent parasitics state)
  after a cell was resized in the same session, whether through
  ``swapMaster`` or ``replace_cell``, with or without an incremental route.
* Clock retry (``flow/route_clock_retry.tcl``). A trunk net that the clock
  pass leaves with a violation routes again alone, in a session of its own,
  on Metal4 and Metal5 at the default width. On candidate 2's clock pass
  database it routed ``clk_core_trunk_2_out`` with 0 violations and no
  planar wire below Metal4. In the release run the clock pass left no
  violation, so the retry had no net to route, and this path has run only on
  candidate 2's database.

Not run: a second release run to see how far the figures move between runs.
The power goal is met by 0.06 mW in the release run and 0.09 mW in
candidate 4.
