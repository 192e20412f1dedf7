Clock tree sizing
=================

In release 1.1 the clock tree took 15.5 mW of the 61.4 mW that sign-off gave
on the workload run. The stock tree builder gives every buffer of a leaf tree
the strongest cell of its list, so all 2,192 leaf tree buffers were
``sg13g2_buf_8``, each driving at most eight sinks or two buffers. The
balancing then delayed the early leaf groups with 300 chained ``sg13g2_buf_2``
cells to the target of the latest group.

The tries below were each a ``make cts`` from release 1.1's placed database
(commit fcc22d3, 4 threads). Insertion delay and skew are the clock tree
stage's estimates at the slow corner on placement, power is ``make
power-estimate`` on the tree database (typical corner, the workload's
activity, placement parasitics, an estimate).

.. list-table::
   :header-rows: 1

   * - Try
     - Sizing
     - Balance target
     - Insertion
     - Skew
     - Power
   * - Release 1.1
     - every leaf buffer ``buf_8``
     - 2.269 ns
     - 2.374 ns
     - 0.301 ns
     - 58.79 mW (tree 15.41)
   * - A
     - tree builder's list ``buf_2 buf_4``: every buffer ``buf_4``
     -
     - 2.767 ns
     - 0.410 ns
     - not run
   * - B
     - every leaf buffer from ``buf_2`` up while a load sees over 0.18 ns
     - 2.847 ns
     - 3.022 ns
     - 0.419 ns
     - not run
   * - C
     - as B, 0.10 ns
     - 2.807 ns
     - 2.939 ns
     - 0.410 ns
     - not run
   * - D
     - as B, 0.13 ns
     - 2.845 ns
     - 3.022 ns
     - 0.493 ns
     - not run
   * - E
     - as B, sink drivers only
     - 2.644 ns
     - 2.802 ns
     - 0.326 ns
     - not run
   * - F
     - sink drivers from ``buf_4``
     - 2.432 ns
     - 2.589 ns
     - 0.263 ns
     - 55.32 mW (tree 12.03)
   * - G
     - sink drivers of early groups, from ``buf_2``
     - 2.269 ns
     - 2.393 ns
     - 0.285 ns
     - 54.07 mW (tree 10.91)
   * - H
     - every buffer of early groups, in steps
     - 2.269 ns
     - 2.374 ns
     - 0.330 ns
     - 53.73 mW (tree 10.53)

A to E missed the insertion limit of 2.7 ns, and the stage stopped
before it wrote a database. A smaller buffer slows every level of a tree by
its own delay, not by its slew, so a slew bound alone let the latest trees,
which set the target, grow by up to 0.58 ns. F met the limit but still moved
the target by 0.16 ns.

G and H size only the groups that arrive early against the target of release
1.1's tree, so the target does not move. Such a group takes smaller buffers in
place of delay buffers. In H each early group starts with ``buf_4`` above its
sink drivers and ``buf_2`` at them, and climbs the steps ``buf_8``/``buf_2``,
``buf_8``/``buf_4`` and ``buf_8``/``buf_8`` while it arrives late or a load in
its tree sees more than 0.18 ns at the slow corner. Buffers on an SRAM's path
keep their cell. The stage logged::

    clk_core sizing round 1: 134 early groups against 2.269 ns, 37 up a step
    clk_core sizing round 2: 134 early groups against 2.269 ns, 33 up a step
    clk_core sizing round 3: 134 early groups against 2.269 ns, 0 up a step
    clk_core early groups by step: sg13g2_buf_4/sg13g2_buf_2 97 sg13g2_buf_8/sg13g2_buf_4 33 sg13g2_buf_8/sg13g2_buf_2 4
    clk_core balance round 1: 153 groups, target 2.269 ns, buffer delay 0.120 ns, 251 delay buffers added

H went on as the flow's tree. Its worst setup slack after the stage's repair
was +0.451 ns, against +0.531 ns in release 1.1, and its worst hold slack
+0.069 ns at the fast corner. The 19 groups that set the target keep
``buf_8``. The delay chains stay ``buf_2``, 251 of them in H against 300.
