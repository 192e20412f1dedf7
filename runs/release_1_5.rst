Release 1.5
===========

Release 1.5 is commit 2f97073. It was not signed off: both ``make signoff`` runs
of it failed sign-off's ``rtl`` check (below). It is release 1.4 with one function change made in the metal layers
alone: a ``RELEASE`` write with [0] = 1 also clears ``BLOCK_DONE`` (interface
specification, section Blocks). One spare mux of release 1.4 was joined to the
logic and four nets were routed again on Metal1 to Metal4 (record Metal-only
fix). Release 1.4's spare ECO scripts and plan are locked, and make rebuilds
releases 1.2, 1.3 and 1.4 as the fix's start.

Runs
----

* ``make gds views eco-src eco-gds eco-views spare-gds spare-views`` at
  d9ab34e from an empty cache (``sic-relI``), four threads, empty HOME, 20:33
  to 22:50: releases 1.2, 1.3 and 1.4. Their synthesized and final netlists,
  edit list and final databases are byte for byte those of release 1.4's
  clean run (``sic-relH``). The GDS files differ only in their date stamps:
  ``make metal-masks``'s comparison of the two release 1.4 GDS files found 0
  of 37 layers different.
* ``make signoff`` at f359af8 on that cache, 22:50 to 23:44: no stage of
  releases 1.2 to 1.4 ran again. The fix's database is byte for byte that of
  the trial in the development cache. SIGNOFF PASS on ``sic`` (29 passed), ``sic_clip``
  (30) and ``sic_spare`` (30), and 6 of 6 own checks on each of the four
  databases. ``sic_metal`` failed on ``rtl`` alone, 29 passed: with the four
  sign-offs side by side its first proof stopped after 37 minutes, and the
  check then failed on a second, optimised read of the RTL in which equal
  register names were left unpaired::

     fail registers: 309 of 7818 registers' next states differ from the RTL: u_datapath.u_coef.addr_a, ...
     only in the final netlist: u_datapath.u_coef.addr_a[0]
     only in the RTL: u_datapath.u_coef.addr_a[0]

  The same final netlist and RTL had passed ``rtl`` in 31 minutes in the
  trial, with fewer runs beside it.
* ``make signoff`` at 8e4f2fb on the same cache, with ``patience = 2`` in
  ``sic_metal.toml``, 51 minutes: only the sign-offs and own checks ran.
  SIGNOFF PASS on ``sic`` (29) and ``sic_clip`` (30). ``sic_spare`` and
  ``sic_metal`` failed on ``rtl`` alone, 29 passed each, in the same way:
  after 37 minutes the second, optimised read, then 314 and 309 registers
  and 21 and 33 SRAM inputs reported as differing, with equal names
  unpaired. ``sic_spare``'s inputs had passed ``rtl`` in four earlier runs
  (``sic-relG``, ``sic-relH`` and the first run here). Own checks 6 of 6 on
  all four databases. The longer time changed nothing, so the setting was
  taken out again.
* ``signoff run signoff/sic_metal.toml --release`` at 2f97073, which commits
  the recorded figures, on the same cache, alone with eight jobs, 14 minutes:
  ``SIGNOFF PASS sic_metal: 31 passed``, ``rtl`` 7 of 7 in 851 s (0
  differences in 64 random runs), the figures those of ``runs/signoff.csv``
  (``record``, 17 of 17 items). 2f97073 is release 1.5. Its configuration
  still had ``patience = 2``, which the next commit took out, since the check
  took a quarter of the time that it had failed after.
* CI on clean clones with an empty HOME: 16 of 16 steps at 37b1c32 in 15
  minutes, 17 of 17 at 2f97073 in 16 minutes.
* ``make signoff`` now runs ``sic_metal`` alone after the other three. That
  arrangement has not run as a whole.

.. code-block:: text

   SIGNOFF PASS sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sic_clip: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL sic_spare (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL sic_metal (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Sign-off
     - PASS, 30 passed (d92e588)
     - PASS, 31 passed (release run, 2f97073); FAIL on ``rtl`` alone in both
       ``make signoff`` runs
   * - Power, workload run, typical (estimate)
     - 51.972 mW
     - 51.973 mW (goal 52.0)
   * - Standard-cell area
     - 948,592 um2
     - 948,592 um2 (goal 950,000)
   * - Cells added, removed, moved, resized (``frozen``)
     - 378, 0, 0, against release 1.3
     - 0, 0, 0, 0 against release 1.4
   * - Nets rerouted (``frozen``)
     - 239
     - 4 (goal 4)
   * - Setup slack, slow; hold slack, fast
     - +0.483 ns, +0.040 ns
     - +0.483 ns, +0.040 ns
   * - Clock tree check (insertion, skew, slow, extracted)
     - 2.29 ns, 0.46 ns over 7,080 pins
     - 2.29 ns, 0.46 ns over 7,080 pins
   * - Conformance (unpadded, clock wire below Metal4, reserved tracks)
     - 0, 0, 0
     - 0, 0, 0
   * - Scan shift (own check)
     - 8 chains, 7,794 flip-flops, 0 wrong
     - 8 chains, 7,794 flip-flops, 0 wrong
   * - Bench, coverage, mutants
     - 12 runs, 99.75% lines, 96.3% branches, 27 of 30
     - 12 runs, five with the release cases, 99.75%, 96.3%, 27 of 30
   * - DRC, LVS, antenna
     - clean
     - clean

Bench
-----

The release cases are in ``regs``, ``readback`` and the three reset runs
(design review M-1). On release 1.4's RTL those five runs fail and the other
seven pass (``make metal-bench-test``, 43 s)::

   FAIL test=reset_core           0.2 s  ERROR at 73261.9 ns: read 008: 00000001, expected 00000000
   FAIL test=reset_axi            0.2 s  ERROR at 75613.9 ns: irq is 1, expected 0 (status 02, enables 01)
   FAIL test=reset_conv           0.2 s  ERROR at 66327.6 ns: irq is 1, expected 0 (status 02, enables 01)
   FAIL test=readback             0.6 s  ERROR at 230624.0 ns: RELEASE 158 AXI cycles after the last pair of a block: STATUS 00000013 ...
   FAIL test=regs                 0.6 s  ERROR at 82896.0 ns: read 008: 0000001f, expected 0000001e
   7 passed, 5 failed

With an empty bench patch the same target fails, because all five pass. The
removed two-cycle hold of ``irq_core``, a fault put in by hand in release
1.3's logic that the bench had missed, is now caught by ``readback``: a
release one core cycle after a block end gives a one-cycle ``BLOCK_DONE``,
which ``irq`` misses without the hold. Two faults of the new logic put in by
hand were caught too: a clear that wins over a block end in the same cycle,
and a clear only while the half is held.

Not judged
----------

* ``rtl`` failed with four sign-offs side by side, on release 1.5 twice and
  on release 1.4's unchanged inputs once, and passed alone. Its cause is not
  found.
* The views of release 1.5 were built and their abstract checked, but
  ``make metal-views-timing`` was not run against release 1.4's.
* The power margin is now 0.027 mW.
* The flag gated with ``link_down`` is still not caught. The gate can drop a
  flag only in the cycle in which ``link_down`` rises, when the sample cannot
  leave on ``cv_out_*`` either, and the specification leaves the flag of a
  discarded sample free.
* Mutants 23 and 96 still survive. They change the read output of an SRAM
  only after a write, and no reader samples it then. Applied by hand to all
  six RAMs, they left every port identical cycle for cycle in all 12 runs. No
  formal proof was run.
* 18 of the 19 branches that coverage misses are false arms of enables under
  register clock gates, as in release 1.3.
* The bench does not require that its sweeps reach the same-cycle release and
  the one-cycle ``BLOCK_DONE`` (design review M-5). No release cut by an AXI
  reset was left undone in the runs, so that outcome is not exercised.
* The synthesized netlist of the patched RTL has 41,599 cells in sign-off's
  count, 85 more than release 1.4's, from synthesis taking a slightly
  different path. It is only the reference of ``equiv``; the layout keeps
  release 1.4's cells.
