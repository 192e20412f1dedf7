ECO on the first full pass
==========================

The ECO stage (``flow/eco.tcl``, ``make eco``) was run at commit 729894b on
the routed database of the first full pass (``5_2_route.odb``), at four
threads, with a setup margin of 0.1 ns, a hold margin of 0.05 ns and at most
three rounds. The stamps wanted the earlier stages rebuilt, so the script was
run directly with the settings that make exports. ``finish.tcl`` then read
``5_3_eco.odb`` and wrote the final views. Sign-off was not run on the result.

Figures are the flow's own. Each round extracts once with the kit's OpenRCX
rules and the cut resistances of sign-off, and reads the slow and fast corners
with every capacitance scaled by 1.12 and 0.88. The SPEF matches sign-off's
body for body, but the stage reads the Liberty files of the kit, which give
larger pin capacitances than those that sign-off reads. On the same database
the stage read -0.607 ns setup and -0.061 ns hold where sign-off read -0.387 ns
and -0.037 ns, so its figures are the more pessimistic.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - Round 1
     - Round 2
     - Round 3
   * - Setup WNS, slow (ns)
     - -0.607
     - -0.388
     - -0.397
     - -0.342
   * - Setup TNS, slow (ns)
     - -1.846
     - -0.516
     - -0.403
     - -0.359
   * - Hold WNS, fast (ns)
     - -0.061
     - +0.022
     - +0.052
     - +0.052
   * - Slew violators
     - 73
     - 0
     - 0
     - 0
   * - Capacitance, fanout violators
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Clock buffers over fanout
     - 29
     - 29
     - 29
     - 29
   * - Cells legalized
     -
     - 99
     - 25
     - 0
   * - Antenna repair passes
     -
     - 3 (25, 3, 1 diodes)
     - 0
     - 0
   * - Wall time
     -
     - 42 min
     - 8 min
     - 9 min

The tool's own lines from the first round:

.. code-block:: text

   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 31 buffers in 20 nets.
   [INFO RSZ-0094] Found 15 endpoints with setup violations.
       final |       0 |      14 |        1 |      0 |    12 |    +0.0% |    0.136 |      -43.9 |        0.0 |      0 | u_datapath.u_mac.g_lane\[2\].u_lane.part_low\[23\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 53 hold buffers.
   Round 1: 1883 listed cells without a free site on each side, 0 of them new
   Detailed route, round 1: 0 violations after 1170 s
   Round 1, slow corner: WNS -0.388 ns, TNS -0.516 ns, worst hold slack 0.134 ns
   Round 1, fast corner: WNS 3.430 ns, TNS 0.000 ns, worst hold slack 0.022 ns

Router problems
---------------

Detailed routing in a new session does not route incrementally on wires read
back from the database. With only the 213 changed nets unrouted, the router
stopped in its first iteration on DRT-1010 for 46 nets, each a jog at an SRAM
or port pin that it read as a diagonal. A retry with those nets unrouted
stopped on 35 others. With their guides left on every net, 2,454 nets to route
gave 568,861 violations in the first iteration (shorts, spacing and minimum
area on Metal2 to Metal5). The first round therefore unroutes every signal net
and routes all of them from their guides, which took 20 minutes and ended with
no violation. Within the session the router keeps its own wires, and rounds 2
and 3 rerouted 116 and 9 nets in 7 minutes each.

Setting the cut resistances made no difference here. The typical SPEF that
``finish.tcl`` wrote without them equals sign-off's body for body.

Open
----

Setup is still -0.342 ns at the slow corner, on
``u_datapath.u_coef.bus_bank`` to ``u_regs.ack_rdata[14]``, where two small
cells (``_41277_``, ``_41278_``) drive about 0.1 pF each. The repair takes new
and changed nets from placement estimates, and it saw +0.136 ns in round 1 and
+0.076 ns in round 2 where the extracted route gave -0.388 ns and -0.397 ns.
A setup margin above 0.4 ns, or estimates from the global route, is left for
the next run. Repair from global-route estimates stopped on the routed database
(RSZ-0074, a route to one pin of two).

The 29 clock buffers over the fanout limit belong to the clock tree stage. The
conformance check on the finished database gave 1,883 unpadded cells (1,884
before) and 3,304 clock wire segments below Metal4 (3,219 before), since the
first round also routed the clock nets again. The padding check of the stage
stops only on listed cells that the ECO leaves without their sites, since the
routed database already held 1,884. The typical corner and the shift mode were
not timed in the stage.
