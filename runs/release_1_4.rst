Release 1.4
===========

Release 1.4 is release 1.3 with 21 clusters of spare cells, added by an ECO on
release 1.3's routed database so that the next fix can be made in metal alone
(design plan, section Spare cells). It changes no function. Release 1.3's
patches, edit list script and ECO script are locked, and make rebuilds
releases 1.2 and 1.3 as the spare ECO's start.

Runs
----

* ``make gds views eco-src eco-gds eco-views`` at 540b3a8 from an empty cache
  (``sic-relG``), four threads, 14:39 to 16:40: release 1.2 and the release
  1.3 ECO. Its synthesized netlists, edit list, final netlists and final
  databases of both releases are byte for byte those of release 1.3's clean
  run (``sic-relF``, a37d6e5).
* ``make spare-plan`` at d92e588 on that cache: the committed plan, unchanged.
* ``make signoff`` at d92e588 on that cache, 16:42 to 17:52: no stage of
  release 1.2 or 1.3 ran again. The spare ECO, the base's repair, finishing,
  GDS and views stages took 18 minutes, the three sign-offs side by side 38
  minutes, and the own checks on the three databases 13 minutes.
  SIGNOFF PASS on ``sic`` (29 passed), ``sic_clip`` (30 passed) and
  ``sic_spare`` (30 passed), and 6 of 6 own checks on each database.
* ``signoff run signoff/sic_spare.toml --release`` on the same cache at
  6bdcd2a, which commits the recorded figures, eight jobs, 15 minutes:
  ``SIGNOFF PASS sic_spare: 31 passed``, the figures within 2% of
  ``runs/signoff.csv`` (``record``, 17 of 17 items). 6bdcd2a is release 1.4.
* CI on a clean clone of 6bdcd2a with an empty HOME: 15 of 15 steps passed in
  13 minutes.
* One ``make signoff`` of d92e588 from another empty cache (``sic-relH``),
  four threads, with an empty HOME, 16:17 to 19:35 (3 hours 18 minutes, part
  of it beside the runs above): SIGNOFF PASS on ``sic`` (29 passed),
  ``sic_clip`` (30) and ``sic_spare`` (30), and 6 of 6 own checks on each
  database. Its synthesized and final netlists of all three releases, its
  edit list and its release 1.4 database are byte for byte those of the
  ``sic-relG`` run, and it recorded the same figures in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sic_clip: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sic_spare: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Sign-off
     - PASS, 30 passed
     - PASS, 30 passed
   * - Power, workload run, typical (estimate)
     - 51.969 mW
     - 51.972 mW (goal 52.0)
   * - Standard-cell area
     - 943,780 um2
     - 948,592 um2 (goal 950,000)
   * - Cells added, removed, moved (``frozen``)
     - 164, 32, 0 against release 1.2
     - 378, 0, 0 against release 1.3 (spares less their diodes)
   * - Nets rerouted (``frozen``)
     - 459
     - 239
   * - Setup slack, slow; hold slack, fast
     - +0.484 ns, +0.040 ns
     - +0.483 ns, +0.040 ns
   * - IR drop, worst rail
     - 0.198%
     - 0.198%
   * - Clock tree check (insertion, skew, slow, extracted)
     - 2.29 ns, 0.46 ns over 7,080 pins
     - 2.29 ns, 0.46 ns over 7,080 pins (spare clocks tied)
   * - Conformance (unpadded, clock wire below Metal4, reserved tracks)
     - 0, 0, 0
     - 0, 0, 0
   * - Scan shift (own check)
     - 8 chains, 7,794 flip-flops, 0 wrong
     - 8 chains, 7,794 flip-flops, 0 wrong, 21 spare flip-flops off the
       chains
   * - Reset X (own check)
     - 0 X or Z samples on 11 control outputs
     - 0 X or Z samples on 11 control outputs
   * - DRC, LVS, antenna
     - clean
     - clean
   * - Port and crossing slack of the views, worst change
     -
     - 12 ps (``clk_axi`` to ``clk_core``, slow, 1.302 ns against 1.312 ns)

Not judged
----------

* The power margin is now 0.028 mW. The spares add 58 nW of leakage
  (estimate); the rest of the 0.003 mW rise comes from nets that the router
  rewired.
* Mutants 23 and 96, in the SRAM wrappers' read enable during writes, still
  survive and were not proved unobservable. The two faults put in by hand in
  release 1.3's new logic that the bench does not catch (the removed two-cycle
  hold of ``irq_core`` and the flag gated with ``link_down``) stand as they
  were (record Release 1.3).
* No metal-only fix has been tried on this database. Its sign-off
  configuration is to keep ``base_layers`` against release 1.4.
