Integration notes
=================

The canceller is delivered as a hard macro named ``sic``, 1,864.32 um by
1,330.56 um. The repeater chip carries two instances, one per direction, and both
use the same views.

Release 1.6 mends four faults of release 1.5 in the RTL (see Registers), but
no layout of it has yet passed ``make signoff``: its layout reaches sign-off,
which fails on the clock-pin slew of two leaf nets (project overview, Known
limits). Release 1.5 (2f97073), a metal-only fix
of release 1.4, was never signed off either. Until release 1.6 is, take the
views of release 1.4 (6bdcd2a), the last release that ``make signoff`` passed.
They are built at commit cb1abad with ``make spare-views`` into
``build/spare/views``. Release 1.4 is release 1.3 with spare cells for a
metal-only fix (see Spare cells below), and release 1.3 is release 1.2 with the
limiting flag added by an ECO.

The figures come from the release 1.3 run (commit a37d6e5) and name the check
that measured them: its sign-off run, the project's own checks on the same
layout, and the hand-off views built from that layout (``make views`` and
``make views-timing``). That run ended SIGNOFF PASS, and every own check passed
on the same layout. Where release 1.4 differs, its figure from the release 1.4
run (commit d92e588) is given beside it.

Placement
---------

Every fourth Metal4 track (1.92 um apart in x) and every fourth Metal5 track
(1.68 um apart in y), counted from the block origin, is reserved for the chip's
converter control wiring. Place each instance so that its origin, the lower-left
corner of the placed outline, lies on a reserved track of your own grid in both
layers. The origin must therefore be a multiple of 1.92 um in x and of 1.68 um
in y from your first reserved Metal4 and Metal5 tracks. The outline is exactly
971 reserved Metal4 periods wide and 792 reserved Metal5 periods high, so this
holds in all four allowed orientations.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Placed as
     - Corner where ``clk_core`` and ``clk_axi`` enter
     - Converter edge
     - AXI4-Lite edge
   * - N
     - drawn
     - southwest
     - east
     - north
   * - FN
     - mirrored about the y axis
     - southeast
     - west
     - north
   * - FS
     - mirrored about the x axis
     - northwest
     - east
     - south
   * - S
     - rotated by 180 degrees
     - northeast
     - west
     - south

The rotations by 90 and 270 degrees are not allowed, because they would turn the
reserved tracks and the pin layers against the kit's routing directions. Place
the clock generator beside the corner in the table.

Pins and abstract
-----------------

.. list-table::
   :header-rows: 1

   * - Edge (N)
     - Layer
     - Ports
     - Pin centres (um from the origin)
   * - West
     - Metal3
     - ``clk_core``, ``clk_axi``, ``rst_core_n``
     - y 26.04, 29.40, 32.76
   * - East
     - Metal3
     - ``cv_*``, ``clk_conv``, ``rst_conv_n``
     - y 638.82 to 759.78
   * - North
     - Metal2
     - ``s_axi_*``, ``irq``, ``rst_axi_n``
     - x 760.80 to 914.88
   * - South
     - Metal2
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 920.64 to 943.68

Each pin is 0.2 um wide and 0.8 um deep, but for the three clock ports, which
are 1.44 um deep and lie on the Metal5 track midway between two reserved
ones. A double-width clock wire fits only there, and on the Metal4 track
midway between two reserved ones, which each clock pin reaches past. Bring
your clock wire in on such tracks too.

The abstract blocks Metal1 to Metal3, TopMetal1 and TopMetal2 over the whole
outline. On Metal4 and Metal5 it leaves a band of 0.62 um open around every
reserved track outside the SRAMs, which is the 0.2 um reserved wire with 0.21 um
of spacing on each side. The obstructions between the bands are declared with
``DESIGNRULEWIDTH 0.2``, so that a wire on a reserved track needs only 0.21 um
from them, the spacing that the block's own wires kept from the track. A router
that ignores ``DESIGNRULEWIDTH`` applies the 0.24 um that the kit asks beside a
wide shape and will see every reserved track blocked. Over each SRAM both layers
are blocked whole. ``make views`` reads the abstract back and fails if a reserved
track is blocked anywhere outside the SRAMs. A track counts as over an SRAM
where a wire on it would come within spacing of the SRAM outline.

.. list-table::
   :header-rows: 1

   * - Layer
     - Reserved tracks
     - Open outside the SRAMs
     - Open over their whole length
     - Run
   * - Metal4
     - 972
     - 972
     - 252
     - views at a37d6e5
   * - Metal5
     - 793
     - 793
     - 392
     - views at a37d6e5

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Insertion delay, slow / typ / fast (ns)
     - Run
   * - ``clk_core``
     - 115 MHz
     - 2.097 / 1.345 / 0.931
     - sign-off
   * - ``clk_axi``
     - 57.5 MHz
     - 2.109 / 1.337 / 0.921
     - sign-off
   * - ``clk_conv``
     - 61.44 MHz
     - 1.213 / 0.772 / 0.531
     - sign-off

The insertion delay is the mean clock arrival at the registers behind the ports,
counted from the edge at the clock port. Over every register and SRAM clock pin
``clk_core`` arrives within 2.29 ns with a skew of 0.46 ns at the slow corner
(own check of the clock tree, on the flow's extraction).

``clk_axi`` is ``clk_core`` divided by two beside the clock generator, and its
rising edges coincide with every other rising edge of ``clk_core``. The block
times the paths between the two as synchronous paths with both edges at their
ports at the same time. You must balance the two clock paths up to the ports so
that the ``clk_axi`` edge arrives no more than 0.147 ns after and no more than
0.240 ns before the ``clk_core`` edge at the fast corner. These limits are the
hold slack that is left between the two domains after the 50 ps hold uncertainty
of the constraints:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup slack, slow (ns)
     - Hold slack, fast (ns)
     - A skew at the ports that eats the hold slack
     - Run
   * - ``clk_core`` to ``clk_axi``
     - 3.014
     - 0.147
     - ``clk_axi`` late
     - views at a37d6e5
   * - ``clk_axi`` to ``clk_core``
     - 1.312
     - 0.240
     - ``clk_axi`` early
     - views at a37d6e5

``clk_conv`` is asynchronous to the other two. Every path between it and
``clk_core`` passes a synchronizer and is bounded to one core period without
clock latency, so its tree needs no balance against theirs.

Drive the clock ports with a cell no weaker than ``sg13g2_buf_8`` and every other
input with a cell no weaker than ``sg13g2_buf_4``. The block was signed off with
these drivers and a load of 10 fF on every output.

Resets
------

Each domain has its own active-low reset, synchronized inside the block. Hold a
reset low for at least four cycles of its clock while the clock runs. It takes
effect two to three cycles after the input falls, and each reset can be applied
alone. The behaviour below is stated in the Interface specification, Resets, and
the own reset check found no unknown value on the control outputs after each
reset alone in the release 1.3 run.

.. list-table::
   :header-rows: 1

   * - Reset
     - While it is low
     - After the release
   * - ``rst_core_n``
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low.
       Requests already accepted are answered with SLVERR, and reads return zero.
       ``irq`` is low. Converter samples are dropped, ``cv_out_valid`` is low
       and the output data hold the last sample.
     - The configuration is at its reset values with bank A active, so the
       canceller is off. The memories keep their contents. Pairing starts again
       once the flush handshake has completed.
   * - ``rst_axi_n``
     - Every READY, ``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` are low, and
       a pending response is lost. A write that had reached the core is done in
       full or not at all. The configuration, the statistics and the converter
       streams are not affected.
     - The READY outputs stay low until the core has finished the access in
       progress, and then the slave serves new requests.
   * - ``rst_conv_n``
     - ``cv_out_valid`` and the output data are zero, input samples are dropped
       and all three FIFOs are emptied. The core discards every frame in flight
       and restarts without setting ``PAIR_ERR`` or ``OVERFLOW``. ``CLIP`` is
       kept, and a limited sample in flight may set it. The AXI4-Lite port is
       not affected.
     - Pairing starts again at most 16 converter cycles after the release. A
       sample in the first converter cycle after the release is dropped.

Registers
---------

Release 1.3 adds one status bit and its enable. Everything else in the
register map is as in release 1.2.

.. list-table::
   :header-rows: 1

   * - Register
     - Bit
     - Release 1.3
     - Release 1.2
   * - STATUS (0x008)
     - [4] ``CLIP``
     - Sticky, set when the subtractor limits e[n] with EN = 1, cleared by
       writing 1 and by the core reset
     - Reads 0
   * - IRQ_EN (0x00C)
     - [4]
     - Enables ``CLIP`` onto ``irq``
     - Reads 0, ignores writes

Driver code that writes IRQ_EN with all ones gets the ``CLIP`` interrupt on
release 1.3.

From release 1.5 a ``RELEASE`` write with [0] = 1 also clears ``BLOCK_DONE``.
A driver that frees the readback half with ``RELEASE`` no longer needs a
``STATUS`` write for bit 0, and should not issue one after the release, since
that write can clear the flag of a block that ended between the two writes
(Interface specification, section Blocks). Driver code for releases 1.2 to 1.4
that writes ``STATUS`` before ``RELEASE`` works unchanged. The Interface specification, section Limiting flag, states how the
flag meets a clear, a flush and each reset.

Release 1.6 changes no register. A block end sets ``HELD``, ``BLOCK_DONE`` (or
``OVERRUN``) and ``BLKINFO`` at one core edge, so a driver that polls ``STATUS``
never sees ``HELD`` set by a block end without its ``BLOCK_DONE``.

Spare cells
-----------

Release 1.4 holds 21 clusters of spare cells for a metal-only fix, at the
block level or from the chip. Each cluster has two ``sg13g2_inv_1``, two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one each of ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``,
``sg13g2_buf_2`` and ``sg13g2_buf_4``, one scan flip-flop with reset
(``sg13g2_sdfrbpq_1``) and two diodes (``sg13g2_antennanp``). Their inputs are
tied through the cluster's own tie cells, their outputs and the diodes' pins
are open, and the flip-flop's clock is tied low with its reset inactive. The
cells are named ``spare_CLUSTER_KIND_INDEX`` (for example
``spare_c07_nand2_0``) and marked dont_touch. A fix clears dont_touch on each
cell that it uses, cuts the cell's pins from the tie net, and joins them to
the logic.

Every spare of release 1.4 is unused. Release 1.5 used one,
``spare_c07_mux2_0``, for its metal-only fix (``RELEASE`` also clears
``BLOCK_DONE``, see Registers), and the table gives what each cluster has left
after it.

The gates of a cluster lie within about 30 um of its centre below. The
flip-flop needs a wide gap and lies apart, at the origin given. Every
flip-flop of the register file, the AXI slave, the subtractor, the pairing
logic, the frame sequencer and the three FIFOs has a spare gate of each kind
within 180 um and a spare flip-flop within 247 um (the spare ECO's report,
``build/spare/pnr/5_2_spares.rpt``).

.. list-table::
   :header-rows: 1

   * - Cluster
     - Gates, centre (um)
     - Flip-flop, origin (um)
     - Unused after release 1.5
   * - c01
     - 843, 1,277
     - 864.96, 1,239.84
     - all 20
   * - c02
     - 898, 1,221
     - 898.56, 1,209.60
     - all 20
   * - c03
     - 1,172, 1,137
     - 1,215.36, 1,145.34
     - all 20
   * - c04
     - 1,701, 1,120
     - 1,709.28, 1,122.66
     - all 20
   * - c05
     - 811, 966
     - 825.60, 982.80
     - all 20
   * - c06
     - 1,061, 1,058
     - 939.36, 1,054.62
     - all 20
   * - c07
     - 1,201, 1,060
     - 1,251.84, 1,020.60
     - 19, the mux2 used
   * - c08
     - 1,313, 939
     - 1,321.92, 994.14
     - all 20
   * - c09
     - 1,581, 937
     - 1,567.20, 937.44
     - all 20
   * - c10
     - 1,729, 1,015
     - 1,724.16, 952.56
     - all 20
   * - c11
     - 1,009, 727
     - 956.64, 699.30
     - all 20
   * - c12
     - 741, 567
     - 719.04, 589.68
     - all 20
   * - c13
     - 925, 607
     - 954.24, 551.88
     - all 20
   * - c14
     - 1,282, 620
     - 1,284.00, 635.04
     - all 20
   * - c15
     - 1,472, 690
     - 1,487.52, 684.18
     - all 20
   * - c16
     - 1,511, 671
     - 1,512.96, 680.40
     - all 20
   * - c17
     - 1,683, 700
     - 1,671.36, 669.06
     - all 20
   * - c18
     - 1,755, 687
     - 1,743.36, 691.74
     - all 20
   * - c19
     - 601, 504
     - 597.60, 487.62
     - all 20
   * - c20
     - 1,181, 446
     - 1,110.24, 453.60
     - all 20
   * - c21
     - 1,631, 429
     - 1,597.92, 472.50
     - all 20

After release 1.5 the register file, the AXI slave, the subtractor, the
pairing logic, the frame sequencer and the three FIFOs still have an unused
spare mux within 180 um of every flip-flop (``make metal-reach`` at commit cb1abad, on release
1.5, farthest 178 um, in the subtractor). The other units were never part of
the cover. The MAC array, the statistics engine's lanes, lines and memories,
the history, the tap windows, the image stages and the core reset's
synchronizer have no spare within reach of all their flip-flops, so a fix there needs a base-layer ECO, with new cells
placed and the layout's masks below the metal changed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Within 180 um of an unused spare mux
     - Farthest (um)
   * - ``u_datapath.u_mac``
     - 658
     - 221
     - 628
   * - ``u_datapath.u_history``
     - 178
     - 81
     - 724
   * - ``u_datapath.u_window0`` to ``u_window3``, ``u_shadow_window``
     - 1,088
     - 72
     - 655
   * - ``u_datapath.u_tx_image``, ``u_rx_image``
     - 454
     - 370
     - 270
   * - ``u_datapath.u_coef``
     - 452
     - 315
     - 429
   * - ``u_stats.u_lines``
     - 2,176
     - 947
     - 813
   * - ``u_stats.u_cross``, ``u_cross_lane``, ``u_ref``, ``u_ref_lane``
     - 733
     - 149
     - 918
   * - ``u_stats.u_mixer``
     - 478
     - 343
     - 308
   * - ``u_stats`` control registers
     - 97
     - 82
     - 219
   * - ``u_reset_core``
     - 2
     - 0
     - 620

The places are in the block's own coordinates, from its lower-left corner in
R0. The abstract hides the cells, so a fix at the chip level is made in the
block's layout (its database, DEF and GDS) and the block's views are written
again from it.

Port budgets
------------

The port delays of the constraints count from the mean clock arrival at the
block's registers, not from the edge at the clock port. The Liberty views carry
this for you, because their setup, hold and output arcs are referred to the clock
ports. The sign-off run of release 1.3 met every port path at every corner. The slack that is
left beyond each budget is:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block (ns)
     - Setup slack, slow (ns)
     - Hold slack, fast (ns)
     - Run
   * - ``cv_tx_*``, ``cv_rx_*``
     - ``clk_conv``
     - 7.3 in, 0 minimum
     - 6.591
     - 0.081
     - views at a37d6e5
   * - ``cv_out_*``
     - ``clk_conv``
     - 7.3 out, 0 minimum
     - 7.680
     - 0.165
     - views at a37d6e5
   * - ``s_axi_*`` inputs
     - ``clk_axi``
     - 8.7 in, 0 minimum
     - 5.869
     - 0.067
     - views at a37d6e5
   * - ``s_axi_*`` outputs
     - ``clk_axi``
     - 8.7 out, 0 minimum
     - 7.082
     - 0.160
     - views at a37d6e5
   * - ``irq``
     - ``clk_axi``
     - 8.7 out, 0 minimum
     - 7.516
     - 0.169
     - views at a37d6e5

These slacks are estimates on the flow's own extraction (see Views). On the
whole block it reads the same worst setup slack at the slow corner as sign-off
(0.484 ns), and a worst hold slack at the fast corner of 0.029 ns where
sign-off reads 0.040 ns.

Power
-----

The supply pins are the block's TopMetal2 straps, which run east-west over the
whole core. TopMetal1 straps run north-south below them, and both layers are
blocked in the abstract. Join your grid to the TopMetal2 pins.

.. list-table::
   :header-rows: 1

   * - Pin
     - Shapes on TopMetal2
     - Width (um)
     - Pitch (um)
   * - ``VDD``
     - 17 straps and 2 ring segments
     - 2.2, ring 5.0
     - 75.6
   * - ``VSS``
     - 17 straps and 2 ring segments
     - 2.2, ring 5.0
     - 75.6, offset 37.8 from ``VDD``

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Static drop inside the block, fed at its pins
     - 0.20% on ``VDD`` (2.37 mV), 0.19% on ``VSS`` (2.30 mV)
     - sign-off, release 1.3 run (a37d6e5)
   * - Share of the 3% drop limit that is left for the chip's grid
     - 2.80% on ``VDD``, 2.81% on ``VSS``
     - sign-off, release 1.3 run (a37d6e5)
   * - Power of one instance in the workload run, typical corner
     - 51.972 mW, about 43 mA at 1.2 V (release 1.4); 51.969 mW in release
       1.3 and 51.94 mW in release 1.2
     - sign-off, release 1.4 run (d92e588) and release 1.3 run (a37d6e5)

The chip carries two instances, so budget about 104 mW for both (103.94 mW
at release 1.4, 103.94 mW at release 1.3 and 103.88 mW at release 1.2). The drop and power are estimates, because the activity comes from a simulation
without cell delays and the drop is static with ideal supplies at the pins.

Scan
----

In shift mode the tester drives all three clock ports from one 25 MHz clock and
holds ``scan_en`` high. While ``scan_en`` is high every clock gate is open and
every synchronized reset is held inactive. Keep ``scan_en`` low in operation.
Both signed-off modes hold ``scan_en`` at a constant, so its transitions are not
timed. Change it only while the clocks are stopped. The scan ports are timed
against the clock of their chain with 20% of its period outside the block.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Clock
     - Run
   * - 0, 2, 4
     - 1,022 each
     - ``clk_core``, with chain 4 ending in the 89 ``clk_axi`` flip-flops
       behind the lockup latch ``scan_lockup_4_0``
     - own scan check
   * - 1, 3, 6
     - 1,023 each
     - ``clk_core``
     - own scan check
   * - 5
     - 1,026, with the three flip-flops of the release 1.3 ECO
     - ``clk_core``
     - own scan check
   * - 7
     - 633
     - ``clk_conv``
     - own scan check

A full load takes 1,026 shift cycles, 41.0 us at 25 MHz (1,023 in release
1.2). No chain crosses
between ``clk_conv`` and the core clocks. The 21 spare flip-flops of release
1.4 are on no chain until a fix stitches one in (see Spare cells).

Views
-----

At commit cb1abad, ``make spare-views`` writes the views of release 1.4 into
``build/spare/views``, ``make eco-views`` those of release 1.3 into
``build/eco/views``, and ``make views`` those of release 1.2 into
``build/views``. At later commits ``make spare-views`` builds the views of
release 1.6 in the same place. The first line of every view names the commit,
the run (``VIEWS_RUN``, by default the name of the folder that ``build/`` links
to and the time at which make started) and the layout that made it. ``make views-timing`` times
the netlist with the constraints and parasitics views at each corner, and
``make eco-views-timing`` and ``make spare-views-timing`` those of releases
1.3 and 1.4.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Run on it
     - Not run
   * - Abstract
     - ``sic.lef``
     - Read back by ``make views``, reserved tracks and pins checked
     - No routing or grid trial at chip level
   * - Liberty, func mode
     - ``sic_slow.lib``, ``sic_typ.lib``, ``sic_fast.lib``
     - Read by ``make views-timing``
     - No comparison with the timing of the netlist. There is no model of the
       shift mode
   * - Netlist
     - ``sic.v``, ``sic_pg.v`` with supply pins
     - ``sic.v`` is the same as the netlist of the finished layout, and
       ``make views-timing`` links and times it
     - ``sic_pg.v`` was not compared with the layout or simulated
   * - Parasitics
     - ``sic_slow.spef``, ``sic_typ.spef``, ``sic_fast.spef``
     - Read by ``make views-timing``
     - Not compared with the parasitics that sign-off extracted
   * - Constraints
     - ``sic_func.sdc``, ``sic_shift.sdc``
     - ``sic_func.sdc`` read by ``make views-timing`` on ``sic.v``
     - ``sic_shift.sdc`` is not read back by make
   * - Layout
     - ``sic.gds``, a link to ``build/eco/pnr/final.gds`` (``make eco-gds``)
     - DRC and LVS in the sign-off run, clean
     - Both treat the SRAMs as black boxes

The Liberty and parasitics views are estimates, and their headers say so. The
kit's extraction rules are nominal only, so the slow and fast parasitics are the
nominal capacitance scaled by 1.12 and 0.88, and the SRAMs enter extraction as
their LEF abstracts. The SRAM timing is the kit's own Liberty at all three
corners, with the fast SRAM corner at -55 C while the cells are at -40 C. The
views use the flow's own extraction and sign-off's cell Liberty. On them the
views' timing run gives a worst setup slack of 0.484 ns at the slow corner and
a worst hold slack of 0.029 ns at the fast corner, where sign-off gives 0.484 ns
and 0.040 ns. Use ``sic_pg.v`` for
checks that need supply pins, and ``sic.v`` for timing.
