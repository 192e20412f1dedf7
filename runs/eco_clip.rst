Limiting flag ECO
=================

Release 1.3 adds ``CLIP`` (STATUS[4]) and IRQ_EN[4] as an ECO on the routed
database of release 1.2 (design plan, section Release 1.3 change). This record
follows the ECO's stages in the run that made release 1.3: ``make eco-gds
eco-views`` at 328c587 on the rebuilt release 1.2 (record "Release 1.2
rebuilt", cache ``sic-relC``), four threads, then ``make signoff`` at a37d6e5
on the same cache, which ran no stage again.

Edit list
---------

``eco/cones.py`` compared the synthesis of the patched RTL with release 1.2's
(``build/eco/edits.txt``):

.. code-block:: text

   cones: base 41889 instances, patched 41522
   cones: 12 endpoints changed, 3 new registers
   cones: 159 new cells, 105 base nets reused, 3 new registers, 3 pins rewired

ABC mapped the patched RTL differently all over ``u_datapath`` and ``u_regs``:
1,482 registers had a cone of another structure. Only the 12 endpoints above
differ in function, so only their cones are copied, and the rest of the
database is left as it is.

Cells added
-----------

``eco/functional.tcl`` created the 159 gates and the 3 flip-flops as scan
flip-flops (``sg13g2_sdfrbpq_1``), rewired the D pins of ``ack_rdata[4]``,
``irq_core`` and ``irq_settle``, and swept the 32 cells that then drove
nothing (30 gates of the old cones and the repair buffers ``wire11334`` and
``place6760``). It placed the new cells with every one of the 49,472 base cells
locked, and no base cell moved or changed.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Placed in (um)
   * - Limit test and ``clip``, beside the subtractor and the ``head`` and
       ``y_data`` registers
     - 110
     - x 1,301 to 1,794, y 431 to 782
   * - ``status[4]``, ``irq_en[4]``, ``irq_core`` and ``irq_settle`` cones
     - 43
     - x 806 to 1,219, y 1,013 to 1,247
   * - ``ack_rdata[4]`` read multiplexer
     - 9
     - x 790 to 996, y 1,032 to 1,119

.. list-table::
   :header-rows: 1

   * - Flip-flop
     - Leaf clock net (loads with it)
     - Scan chain 5, between
   * - ``u_datapath.u_subtract.clip``
     - ``clknet_4_15__leaf_clk_core_tap_0_out_regs`` (6)
     - ``u_tx_image.sample[17]`` and ``u_tx_image.matrix[0]``
   * - ``u_regs.status[4]``
     - ``clknet_5_8__leaf_clk_core_tap_4_out_regs`` (6)
     - ``u_regs.rx_img1[5]`` and ``u_rx_image.matrix[17]``
   * - ``u_regs.irq_en[4]``
     - ``clknet_3_0__leaf_u_regs.config_clk_split2`` (5)
     - ``u_regs.delay[35]`` and ``u_regs.delay[39]``

One candidate clock net, ``clknet_3_4__leaf_clk_core_tap_6_out_regs``, also
drives tree cells and was passed over. The flip-flops lie 56 to 91 um from the
centroid of their pins, because the register file has few gaps wide enough for
a padded scan flip-flop.

Routing
-------

326 nets changed pins, three of them leaf clock nets. The incremental global
route had no overflow, and the detailed route, with the 1,166 trunk clock nets
held, ended with 0 violations after 314 s. Two antenna passes added 5 diodes
on 5 nets. The stage took 1,062 s.

.. code-block:: text

   Cells added: 162 (3 flip-flops), antenna diodes added: 5
   Nets rerouted: 327 (326 changed, 0 unrouted on a router stop, 4 given diodes)
   Base cells moved or changed: 0
   Routing violations: 0
   Antenna nets: 0

Repair and finishing
--------------------

The release 1.2 ECO stage (``flow/eco.tcl``, unchanged) then ran on the result.
The reused base nets ``_24943_`` and ``_25024_`` had 9 loads, one over the
fanout limit, and ``repair_design`` buffered both. Nothing else needed repair,
and the stage stopped after one round (463 s).

.. code-block:: text

   Figure                                   Routed    After ECO
   Setup WNS, slow (ns)                      0.484        0.484
   Hold WNS, fast (ns)                       0.040        0.040
   Fanout violators                              2            0

Slack at the changed data inputs (``make eco-paths``, the flow's extraction;
release 1.2 from its own final database):

.. list-table::
   :header-rows: 1

   * - Data input
     - Release 1.2, slow setup
     - Before repair, slow setup (estimate)
     - Final, slow setup
     - Final, fast hold
   * - ``clip``
     - new
     - 1.892
     - 2.299
     - 0.272
   * - ``status[4]``
     - new
     - 1.255
     - 1.312
     - 0.484
   * - ``irq_en[4]``
     - new
     - 2.787
     - 2.730
     - 0.381
   * - ``ack_rdata[4]``
     - 1.204
     - 0.259
     - 0.484
     - 0.279
   * - ``irq_core``
     - 6.135
     - 5.513
     - 5.505
     - 0.264
   * - ``irq_settle``
     - 5.986
     - 5.335
     - 5.388
     - 0.238

``ack_rdata[4]`` lost 0.72 ns. Its copied read multiplexer sits 100 to 300 um
west of the coefficient bank's read data, and the path from
``u_coef.bus_bank`` through it is now the block's worst setup path, 0.484 ns
against 0.492 ns in release 1.2.

.. image:: ../doc/layout_eco.png

The crop (``make eco-picture``) highlights the 162 new cells: the register
file's cones at its top left and the limit test above ``u_bank_a_lo``.

Frozen figures
--------------

Sign-off's ``frozen`` check compared the final database with release 1.2's
``build/pnr/final.odb`` and passed all 8 items, with the 32 swept cells and the
3 new flip-flops excepted by name and every except name matching a change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - ``cells_added``
     - 164 (162 of the edit list and the 2 fanout buffers; sign-off does not
       count the 5 diodes or fill)
     - at most 324
   * - ``cells_removed``
     - 32
     -
   * - ``cells_moved``, ``cells_resized``
     - 0, 0
     - at most 0 moved
   * - ``nets_rerouted``
     - 459
     -

Sign-off counts 459 rerouted nets where the ECO destroyed the wires of 327.
The detailed router also rips up and reroutes neighbours of the changed nets,
and TopMetal1 and TopMetal2 stayed as they were.

Failed tries
------------

* The first change test compared endpoints on 4,096 random words alone and
  took ``ack_rdata[4]`` as unchanged. Its new term needs the STATUS or IRQ_EN
  index with a read in the idle state, about one word in 16,000. An endpoint
  with a new register in its fan-in now counts as changed, and a base net is
  reused only if it is equal over every value of its at most 22 sources.
* One edit list named 100 of its 159 gates twice, because a cell took its name
  from the counter after its inputs had been copied. The name is now taken
  first.
* The clock candidates of the first edit list included the unit's clock gates,
  whose nets had room and lay nearer than any leaf (review item E-5). Only
  flip-flops are candidates now, and the ECO passes over a net that drives
  anything but register or SRAM clock pins.
* Release 1.2's bench fails on the patched RTL, as it should: run
  ``readback`` read STATUS as 0x113 for 0x103 after limited samples, and run
  ``regs`` read IRQ_EN as 0x1F for 0x0F.
