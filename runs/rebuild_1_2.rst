Release 1.2 rebuilt
===================

Release 1.2's routed database is the start of the release 1.3 ECO, so it was
built again the way a new user builds it: a clone of main at 91a2842 (the RTL,
constraints and stage scripts of release 1.2), ``build/`` a link to an empty
cache folder (``/var/cache/sic-relC``), and one ``make signoff`` at four
threads. It ran from 07:13 to 08:59, 1 hour 46 minutes, and ended SIGNOFF PASS
with the six own checks passing.

The rebuild is the release run of release 1.2 (3e09c37, cache ``sic-relB``)
exactly. Its synthesized netlist ``build/synth/sic.v`` and its final netlist
``build/pnr/final.v`` are byte for byte the same, and ``build/pnr/final.def``
differs in no line but its header. Every figure that sign-off recorded is the
same, so ``--record`` left ``runs/signoff.csv`` unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 run (3e09c37, 7c4ab24)
     - Rebuild (91a2842)
   * - Sign-off
     - PASS, 29 passed
     - PASS, 29 passed
   * - Power, workload run, typical (estimate)
     - 51.941 mW
     - 51.941 mW
   * - Standard-cell area
     - 942,457 um2
     - 942,457 um2
   * - Setup, hold slack
     - +0.492 ns, +0.039 ns
     - +0.492 ns, +0.039 ns
   * - Clock tree check (insertion, skew, slow, extracted)
     - 2.29 ns, 0.46 ns
     - 2.29 ns, 0.46 ns
   * - Utilization (own outline check)
     - 52.23%
     - 52.23%
   * - Conformance (unpadded, clock wire below Metal4, reserved tracks)
     - 0, 0, 0
     - 0, 0, 0
   * - Scan shift (own check)
     - 8 chains, 7,791 flip-flops, 0 wrong
     - 8 chains, 7,791 flip-flops, 0 wrong
   * - DRC, LVS
     - clean
     - clean

Sign-off's lines of the rebuild:

.. code-block:: text

   figures: bench_cycles_per_sample=14 bench_latency_cycles=31.82 synth_cells=41881
     cell_area_um2=9.4246e+05 power_mw=51.941 setup_slack_ns=0.49211 hold_slack_ns=0.039294
   SIGNOFF PASS sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Two builds from the same stage inputs at four threads thus gave the same
layout, so the power margin of 0.06 mW did not move between them. This says nothing of a
change to any input, which can move the placement and the figures with it.
