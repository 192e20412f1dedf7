Release 1.3
===========

Release 1.3 is release 1.2 with the limiting flag ``CLIP`` (STATUS[4]) and its
enable IRQ_EN[4], added by an ECO on release 1.2's routed database (design
plan, section Release 1.3 change). Release 1.2's RTL, constraints and stage
scripts are unchanged, so ``make`` still rebuilds release 1.2 as the ECO's
start.

Runs
----

* Release 1.2 rebuilt (91a2842): one ``make signoff`` from an empty cache,
  SIGNOFF PASS with 29 passed and the six own checks passing, the same layout
  as release 1.2 (record Release 1.2 rebuilt).
* ECO: ``make eco-gds eco-views`` at 328c587 on that cache, then ``make
  signoff`` at a37d6e5, which ran no stage again. It ran both sign-offs side by
  side and the own checks on both databases: SIGNOFF PASS on ``sic`` (29
  passed) and on ``sic_clip`` (30 passed), and 6 of 6 own checks on each.
* ``signoff run signoff/sic_clip.toml --release`` on the same cache, at
  a37d6e5: ``SIGNOFF PASS sic_clip: 31 passed``, the figures within 2% of
  ``runs/signoff.csv`` (``record``, 17 of 17 items).
* A clean ``make signoff`` of a37d6e5 from an empty cache (``sic-relF``), at
  four threads, from 09:15 to 11:44 (2 hours 29 minutes): it rebuilt release
  1.2 and the ECO and ended SIGNOFF PASS on ``sic`` (29 passed) and on
  ``sic_clip`` (30 passed), with 6 of 6 own checks on each database. Its
  release 1.2 netlist, edit list and ECO netlist are byte for byte those of
  the run above, and its recorded figures are the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (rebuilt)
     - Release 1.3
   * - Sign-off
     - PASS, 29 passed
     - PASS, 30 passed (``frozen`` added)
   * - Power, workload run, typical (estimate)
     - 51.941 mW
     - 51.969 mW (goal 52.0)
   * - Clock, sequential, combinational, SRAMs (sign-off's classes)
     - 9.892, 19.072, 14.485, 8.492 mW
     - 9.895, 19.083, 14.499, 8.492 mW
   * - Standard-cell area
     - 942,457 um2
     - 943,780 um2 (goal 950,000)
   * - Cells added, removed, moved (``frozen``)
     -
     - 164, 32, 0 (goals: at most 324 added, 0 moved)
   * - Nets rerouted (``frozen``)
     -
     - 459
   * - Setup slack, slow; hold slack, fast
     - +0.492 ns, +0.039 ns
     - +0.484 ns, +0.040 ns
   * - Clock tree check (insertion, skew, slow, extracted)
     - 2.29 ns, 0.46 ns over 7,077 pins
     - 2.29 ns, 0.46 ns over 7,080 pins
   * - Worst clock slew
     - 127.2 ps
     - 127.2 ps
   * - IR drop, worst rail
     - 0.198%
     - 0.198%
   * - Conformance (unpadded, clock wire below Metal4, reserved tracks)
     - 0, 0, 0
     - 0, 0, 0
   * - Scan shift (own check)
     - 8 chains, 7,791 flip-flops, 0 wrong
     - 8 chains, 7,794 flip-flops, 0 wrong
   * - Coverage, lines and branches
     - 99.75%, 96.3%
     - 99.75%, 96.3% (patched bench)
   * - Mutants caught
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20 (patched RTL and bench)
   * - Cycles per sample, latency
     - 14, 31.82
     - 14, 31.82
   * - DRC, LVS, antenna
     - clean
     - clean

The flag's clock tree and flip-flops cost 0.03 mW in all. The power goal is met
by 0.031 mW, against 0.059 mW in release 1.2. ``sic_clip``'s lines:

.. code-block:: text

   figures: synth_cells=41514 cell_area_um2=9.4378e+05 power_mw=51.969
     setup_slack_ns=0.48422 hold_slack_ns=0.039655
   SIGNOFF PASS sic_clip: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path is now the coefficient readback into ``ack_rdata[4]``,
whose read multiplexer the ECO rebuilt (record Limiting flag ECO).

Branch coverage
---------------

Branch coverage fell from 99.8% in release 1.1 to 96.3% in release 1.2 and
stays there in release 1.3. Sign-off's ``coverage/uncovered.txt`` lists 19
branches, and the patched bench misses the same 19 and none in the new code.
18 of them are the false arm of an ``if`` in an ``always_ff`` on a gated clock
whose gate opens on exactly that condition (or on it and a reset), so the
arm can never run in simulation. Each of these 18 gated clocks came with the
register gating of release 1.2 (record Register clock gating): none of them
exists at release 1.1 (eb1e2fd).

.. list-table::
   :header-rows: 1

   * - Unit
     - Lines (``if``)
     - Gated clock
   * - ``sic_regs``
     - 210, 299, 362
     - ``access_clk``, ``config_clk``, ``swap_clk``
   * - ``sic_rx_image``, ``sic_tx_image``
     - 105, 127, 140; 99, 121, 135
     - ``sum_clk``, ``hold_clk``, ``result_clk``
   * - ``sic_frame_seq``, ``sic_history``
     - 199, 227; 92
     - ``tag_clk``, ``count_clk``; ``count_clk``
   * - ``sic_coef_bank``, ``sic_stats``
     - 99; 196
     - ``bus_clk``; ``burst_clk``
   * - ``sic_stats_cross_lane``, ``sic_stats_ref_lane``, ``sic_stats_mixer``
     - 142, 159; 125; 163
     - ``low_clk``, ``high_clk``; ``low_clk``; ``held_clk``

The 19th is the ``default`` item of the pairing state's ``case`` in
``sic_pairing`` (line 138), which no state reaches. It stands at release 1.1
too. None of these is a gap in the bench, but the locked bench cannot reach
them, and coverage no longer shows whether a gated register's hold is tested.

Known weaknesses
----------------

* The draw of mutants placed none in the new logic. Faults put in by hand in a
  scratch copy were caught: a clear that wins over a flag in the same cycle,
  limiting at 32767, the Q limit ignored, the flag kept over a core reset, the
  flag set with EN = 0, and ``irq`` ignoring bit 4. Two were not: removing the
  two-cycle hold of ``irq_core`` (the clear is taken at a fixed phase of the
  AXI clock, so a one-cycle flag still reaches ``irq``), and gating the flag
  with ``link_down`` (the pipeline is idle then). Neither was proved
  unobservable.
* Mutants 23 and 96, in the SRAM wrappers' read enable during writes, survive
  on the patched bench, and were not proved unobservable. Mutants 22, 24 and
  93 stand in record Mutant survivors.
* The bench cannot see which discarded samples were subtracted, so after a
  flush, a converter reset or a clear with a limited pair in flight it leaves
  ``CLIP`` unjudged until a STATUS read settles it.
* The edit list takes an endpoint without a new register in its fan-in as
  unchanged when it agrees on 4,096 random words. Sign-off's ``equiv`` and
  ``rtl`` checks then proved the ECO's netlist against the patched synthesis
  and RTL.
* ``eco/functional.tcl`` repeats the router and legalizer procedures of
  ``flow/eco.tcl``, which cannot be sourced because it runs its stage and is
  frozen with release 1.2.
* The power margin is 0.031 mW. Any further change to the block misses the
  power goal unless it saves power elsewhere.
