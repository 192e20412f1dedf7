Spare cells
===========

Release 1.4 adds 21 clusters of spare cells to release 1.3's routed database
(design plan, section Spare cells). This record follows the run that made it:
release 1.2 and the release 1.3 ECO built from an empty cache at 540b3a8
(cache ``sic-relG``, four threads, 2 h 1 min), then ``make spare-plan`` and
``make signoff`` at d92e588 on the same cache, which ran no stage of release
1.2 or 1.3 again. The tries before it ran on the cache of release 1.3's clean
run (``sic-relF``) and are listed at the end.

Plan
----

``make spare-plan`` wrote the committed ``eco/spare_plan.json`` again from the
rebuilt release 1.3, unchanged:

.. code-block:: text

   plan: 1437 flip-flops in 8 groups
   plan: a cluster has 20 cells, 228.61 um2, 2.75 nW of leakage; a point needs 229 um2 free in 30.00 um
   plan: 6366 candidate points with room
   plan: farthest flip-flop of the groups from a spare flip-flop 246.90 um, 0 beyond 300.00 um
   plan: 21 clusters, 420 cells, 4800.9 um2, 57.7 nW of leakage

Placement
---------

``eco/spares.tcl`` placed every spare at the free place nearest its
cluster's point, widest first, and the placement check passed on the first
pass. No base cell moved. The gates of each cluster lie within 32 um of their
centre. The flip-flops lie up to 116 um from their points (c06), as the
plan's trial put them.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Gates, centre (um)
     - Gate spread (um)
     - Farthest group flip-flop (um)
     - Flip-flop from point (um)
     - Leaf nets with room (core, axi, conv)
   * - c01
     - 843, 1,277
     - 20
     - 82
     - 69
     - 65, 16, 0
   * - c02
     - 898, 1,221
     - 32
     - 170
     - 23
     - 69, 15, 0
   * - c03
     - 1,172, 1,137
     - 21
     - 162
     - 61
     - 85, 0, 0
   * - c04
     - 1,701, 1,120
     - 19
     - 161
     - 22
     - 12, 0, 59
   * - c05
     - 811, 966
     - 20
     - 163
     - 38
     - 118, 0, 0
   * - c06
     - 1,061, 1,058
     - 14
     - 164
     - 116
     - 98, 0, 0
   * - c07
     - 1,201, 1,060
     - 20
     - 154
     - 95
     - 90, 0, 0
   * - c08
     - 1,313, 939
     - 15
     - 162
     - 76
     - 76, 0, 3
   * - c09
     - 1,581, 937
     - 25
     - 165
     - 16
     - 19, 0, 34
   * - c10
     - 1,729, 1,015
     - 25
     - 163
     - 65
     - 12, 0, 73
   * - c11
     - 1,009, 727
     - 18
     - 164
     - 74
     - 94, 0, 0
   * - c12
     - 741, 567
     - 16
     - 159
     - 37
     - 85, 0, 0
   * - c13
     - 925, 607
     - 20
     - 156
     - 96
     - 64, 0, 0
   * - c14
     - 1,282, 620
     - 20
     - 157
     - 29
     - 31, 0, 0
   * - c15
     - 1,472, 690
     - 19
     - 152
     - 27
     - 48, 0, 24
   * - c16
     - 1,511, 671
     - 16
     - 166
     - 23
     - 50, 0, 28
   * - c17
     - 1,683, 700
     - 18
     - 169
     - 30
     - 42, 0, 42
   * - c18
     - 1,755, 687
     - 25
     - 163
     - 5
     - 32, 0, 43
   * - c19
     - 601, 504
     - 27
     - 161
     - 14
     - 110, 0, 0
   * - c20
     - 1,181, 446
     - 20
     - 166
     - 70
     - 46, 0, 0
   * - c21
     - 1,631, 429
     - 15
     - 162
     - 71
     - 38, 0, 0

The farthest flip-flop of the groups from a spare of each kind, from the
ECO's reach lines:

.. list-table::
   :header-rows: 1

   * - Kind
     - Farthest (um)
     - Reach (um)
   * - ``tielo``
     - 161
     - 180
   * - ``tiehi``
     - 175
     - 180
   * - ``inv``
     - 174
     - 180
   * - ``nand2``
     - 176
     - 180
   * - ``nor2``
     - 178
     - 180
   * - ``a21oi``
     - 169
     - 180
   * - ``o21ai``
     - 176
     - 180
   * - ``a22oi``
     - 177
     - 180
   * - ``mux2``
     - 169
     - 180
   * - ``xor2``
     - 177
     - 180
   * - ``buf2``
     - 176
     - 180
   * - ``buf4``
     - 173
     - 180
   * - ``flop``
     - 247
     - 300
   * - ``diode``
     - 177
     - 180

Routes added
------------

The 84 tie nets took 5,398 um of wire: 2,323 um on Metal2, 2,502 on Metal3,
434 on Metal4 and 140 on Metal5. The longest, ``spare_c06_low_2``, runs
160 um from cluster c06's gates to its flip-flop. The first detailed route
ended with 0 violations after 467 s. The router also rewired neighbouring base
nets, and two of them, ``cf_addr[0]`` and ``net12440``, then broke the
antenna ratio. Antenna repair gave each a diode (``ANTENNA_73`` at
(858.24, 1281.42) and ``ANTENNA_74`` at (1722.72, 956.34)), and the second
route ended with 0 violations and 0 antenna nets. Sign-off counts 239 nets
rerouted against release 1.3. The repair stage found nothing to repair:

.. code-block:: text

   Routed database, slow corner: WNS 0.483 ns, TNS 0.000 ns, worst hold slack 0.227 ns
   Routed database, fast corner: WNS 3.470 ns, TNS 0.000 ns, worst hold slack 0.040 ns
   Routed database: 0 slew, 0 capacitance and 0 fanout violators, 0 clock buffers over the fanout limit (38 s)
   Nothing left to repair before round 1

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Standard-cell area (sign-off)
     - 943,780 um2
     - 948,592 um2 (4,801 of spares, 11 of the two diodes; goal 950,000)
   * - Placed cells, utilization
     - 52,405, 62.51%
     - 52,827, 62.72%
   * - Power, workload run, typical (estimate)
     - 51.969 mW
     - 51.972 mW (goal 52.0)
   * - Clock, sequential, combinational, leakage
     - 9.895, 19.083, 14.499, 0.0133 mW
     - 9.896, 19.084, 14.501, 0.0134 mW
   * - Setup slack, slow; hold slack, fast
     - +0.484 ns, +0.040 ns
     - +0.483 ns, +0.040 ns
   * - Clock latency, skew (sign-off)
     - 2.109 ns, 0.460 ns
     - 2.109 ns, 0.460 ns
   * - IR drop, worst rail
     - 0.198%
     - 0.198%
   * - Signal wire
     - 3,084,179 um
     - 3,089,577 um
   * - Cells added, removed, moved (``frozen``, against release 1.3)
     -
     - 378, 0, 0 (goals: at most 378, 0, 0)
   * - Nets rerouted (``frozen``)
     -
     - 239

Failed tries
------------

- The first plan had 28 clusters of 16 cells and a reach of 150 um, with
  points qualified by free area alone. All 16 cells of a cluster started at
  its point and the legalizer placed them. It moved the flip-flops by up to
  112 um and spread a cluster over 103 um, and 38 flip-flops of the groups lay
  more than 150 um from every spare flip-flop (review row S-1). Legalizing the
  flip-flops first, then the wide cells, changed nothing: from 10 um beside a
  free gap of 56 sites, the legalizer put a flip-flop 96 um away.
- The ECO's own row search placed the cells near their points, but the
  placement check then rejected 39 of them (``Blocked layers check failed``).
  They lay under supply via stacks, whose Metal2 step crosses the rail. The
  search now counts the stacks as taken, and a cell that the check still
  rejects is placed again at the next free place.
- A plan that asked each point for a row gap that holds a padded flip-flop
  within 15 um could not reach ``u_datapath.u_subtract.smp_dec_last`` within
  150 or 160 um. With the via stacks counted, 19 flip-flops of the subtractor
  had no such point within 165 um. The spare flip-flops therefore take their
  own reach, against the period.
- The first full run of the ECO printed the two antenna diodes only as a
  count. The report now names each diode and its net.

Not run: a trial of a metal-only fix on this database.
