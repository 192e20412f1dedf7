Metal-only fix
==============

Release 1.5 makes a ``RELEASE`` write with [0] = 1 also clear ``BLOCK_DONE``
(interface specification, section Blocks). The change was made on release 1.4's
routed database with one spare gate and new wires on Metal1 to Metal4. No cell
was added, removed, moved or resized, and the fill is release 1.4's (design
plan, section Metal-only fix).

The fix
-------

``eco/metal_fix.tcl`` finds the status bit's next-state cone from the register
``u_regs.status[0]``: the nand2b ``_57703_`` whose A_N is ``blk_done`` and whose
B is the o21ai term ``_25094_``. It takes the nearest spare mux whose inputs are
still tied, ``spare_c07_mux2_0``, 37.1 um from ``_57703_`` and 95.4 um from
``u_regs.rb_release``, and makes ``_57703_``'s B input
``rb_release ? 1 : _25094_``. Its report (``build/metal/pnr/6_1_edit.rpt``):

.. code-block:: text

   Spare: spare_c07_mux2_0, 37.1 um from _57703_, 95.4 um from u_regs.rb_release$_DFF_PN0_
   Net _25094_
     before: _57702_/Y, _57703_/B
     after:  _57702_/Y, spare_c07_mux2_0/A0
   Net metal_fix_release_hold
     before: (new net)
     after:  _57703_/B, spare_c07_mux2_0/X
   Nets held: 52968, dont_touch lifted meanwhile from 503 cells and nets
   Routing: 0 violations, 0 antenna nets

``rb_release`` gained the mux's A1 and S, and the tie net ``spare_c07_low_1``
kept its driver and five of its eight loads. The script held every other
routed net as special shapes copied from its wire, routed the four changed nets
on Metal1 to Metal4 with the global and detailed routers, and then put every
held wire back as it was. The detailed router took 38 s, with 0 violations
after its fifth pass, and the whole script 4 minutes at four threads.

.. list-table::
   :header-rows: 1

   * - Net
     - Metal1
     - Metal2
     - Metal3
     - Metal4
   * - ``_25094_``
     -
     - 0.84 um
     - 27.36 um
     - 5.46 um
   * - ``rb_release``
     -
     - 37.14 um
     - 156.84 um
     - 13.86 um
   * - ``spare_c07_low_1``
     - 1.80 um
     - 30.58 um
     - 8.64 um
     -
   * - ``metal_fix_release_hold``
     -
     - 2.52 um
     - 31.68 um
     - 5.88 um

Masks
-----

``make metal-masks`` compares every layer of release 1.5's GDS with release
1.4's by an XOR. Seven mask layers differ, all within x = 1,045 to 1,203 um and
y = 1,044 to 1,096 um:

.. code-block:: text

   masks: Metal1 8/0 differs, 8 polygons, 0.317 um2, within (1130.78, 1063.99) to (1196.96, 1084.16)
   masks: Metal2 10/0 differs, 152 polygons, 22.230 um2, within (1045.82, 1044.02) to (1202.03, 1095.09)
   masks: Via1 19/0 differs, 12 polygons, 0.433 um2, within (1123.11, 1059.78) to (1197.69, 1095.04)
   masks: Via2 29/0 differs, 29 polygons, 1.047 um2, within (1045.83, 1059.14) to (1202.02, 1094.62)
   masks: Metal3 30/0 differs, 105 polygons, 57.087 um2, within (1045.78, 1059.13) to (1202.07, 1094.62)
   masks: Via3 49/0 differs, 15 polygons, 0.541 um2, within (1122.14, 1059.14) to (1197.69, 1093.78)
   masks: Metal4 50/0 differs, 23 polygons, 6.706 um2, within (1122.14, 1059.10) to (1197.70, 1093.83)
   masks: 7 of 37 layers differ

Activ, GatPoly, Cont, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 and
the pin and text layers are unchanged.

Slack
-----

``make metal-paths``, extracted parasitics of each release:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow, 1.4
     - Setup, slow, 1.5
     - Hold, fast, 1.4
     - Hold, fast, 1.5
   * - ``u_regs.status[0]`` D
     - +2.821 ns
     - +2.483 ns
     - +0.227 ns
     - +0.227 ns
   * - ``rb_release`` to ``u_regs.status[0]`` D
     - no path
     - +6.969 ns
     - no path
     - +0.388 ns
   * - through ``rb_release``
     - +5.483 ns
     - +5.327 ns
     - +0.189 ns
     - +0.233 ns
   * - through ``_25094_`` and the mux
     - +2.821 ns
     - +2.483 ns
     - +0.280 ns
     - +0.368 ns

The block's worst slack is unchanged at +0.483 ns setup and +0.040 ns hold.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure (``sic_metal``, against release 1.4)
     - Goal
     - Release 1.5
   * - Cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0
   * - Nets rerouted
     - at most 4
     - 4
   * - Base layers, clock tree, pins, pin order, outline
     - kept
     - kept
   * - Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - kept
     - kept
   * - Power, workload run, typical (estimate)
     - at most 52.0 mW
     - 51.973 mW
   * - Standard-cell area
     - at most 950,000 um2
     - 948,592 um2

.. figure:: ../doc/layout_metal_fix.png

   The fix's area (``make metal-picture``): the changed nets and the cells on
   them highlighted.

Failed tries
------------

* A mux in front of the flip-flop's D pin was the first form. It needs
  ``blk_done`` at an input, and that net runs on Metal5 between x = 1,052 and
  1,152 um, so rerouting it would have changed Metal5. The form used reroutes
  only nets that have no wiring above Metal4, which the script checks.
* The first hold of the other nets stopped with ``ODB-0370``: it disconnects
  each held net's pins, and the spares and their tie nets are dont_touch. The
  script now lifts dont_touch from the 503 cells and nets for the hold and sets
  it again afterwards.
* ``detailed_route -bottom_routing_layer`` is refused (``DRT-0509``). The layers
  come from ``set_routing_layers -signal Metal1-Metal4`` alone.

Not checked
-----------

* Sign-off's ``rtl`` check failed on this database in both ``make signoff``
  runs, with four sign-offs side by side, and passed alone in the release run
  (record Release 1.5).

* No simulation puts a block end exactly in the release's cycle on the layout.
  The bench reaches that case in RTL on one phase of the statistics engine,
  and sign-off's ``equiv`` proves the layout against the patched synthesis.
* The mux's extra delay was timed only on the extracted parasitics of the two
  releases; the new wires have no separate correlation run.
