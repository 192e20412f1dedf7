Integration notes
=================

The canceller is delivered as a hard macro named ``sic``, 1,864.32 um by
1,330.56 um. The repeater chip carries two instances, one per direction, and
both use the same views.

Take the views of release 1.6 (commit 6a94f2e), the signed-off release.
``make spare-views`` builds them into ``build/spare/views`` (see Views).
Release 1.6 is a new run of the whole flow, with the outline, power grid and
register map of the earlier releases and spare cells placed by a plan of its
own (see Spare cells). ``make signoff`` from a clean clone at 6a94f2e, with an
empty cache and an empty HOME, ended SIGNOFF PASS with 29 checks passed, and
the project's six own checks passed on the same layout. The scripts of
releases 1.2 to 1.5 remain in the tree and run at commit cb1abad.

Each figure below names the run that measured it. "Sign-off, release 1.6 run
(6a94f2e)" is the sign-off report of that run, "own check, release 1.6 run" is
one of the project's own checks on the same layout, and "views at 6a94f2e" are
the hand-off views built from that layout and timed with
``make spare-views-timing``.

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

The pin places below are those of the views at 6a94f2e.

.. list-table::
   :header-rows: 1

   * - Edge (N)
     - Layer
     - Ports
     - Pin centres (um from the origin)
   * - West
     - Metal3
     - ``clk_core``, ``clk_axi``, ``rst_core_n``
     - y 26.46, 29.82, 32.76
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
are 1.44 um deep so that each reaches past the Metal4 track midway between two
reserved ones. The ``clk_conv`` pin (y 681.24) lies on the Metal5 track midway
between two reserved ones. The ``clk_core`` and ``clk_axi`` pins lie one Metal5
track (0.42 um) above such a midway track. A double-width clock wire fits only
on the midway Metal4 and Metal5 tracks, so bring your clock wire in on such
tracks.

The abstract blocks Metal1 to Metal3, TopMetal1 and TopMetal2 over the whole
outline. On Metal4 and Metal5 it leaves a band of 0.62 um open around every
reserved track outside the SRAMs, which is the 0.2 um reserved wire with 0.21 um
of spacing on each side. The obstructions between the bands are declared with
``DESIGNRULEWIDTH 0.2``, so that a wire on a reserved track needs only 0.21 um
from them, the spacing that the block's own wires kept from the track. A router
that ignores ``DESIGNRULEWIDTH`` applies the 0.24 um that the kit asks beside a
wide shape and will see every reserved track blocked. Over each SRAM both layers
are blocked whole. ``make spare-views`` reads the abstract back and fails if a
reserved track is blocked anywhere outside the SRAMs. A track counts as over an
SRAM where a wire on it would come within spacing of the SRAM outline.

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
     - own check, release 1.6 run, on the views at 6a94f2e
   * - Metal5
     - 793
     - 793
     - 392
     - own check, release 1.6 run, on the views at 6a94f2e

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
     - 2.119 / 1.365 / 0.947
     - sign-off, release 1.6 run (6a94f2e)
   * - ``clk_axi``
     - 57.5 MHz
     - 2.117 / 1.350 / 0.935
     - sign-off, release 1.6 run (6a94f2e)
   * - ``clk_conv``
     - 61.44 MHz
     - 1.287 / 0.818 / 0.563
     - sign-off, release 1.6 run (6a94f2e)

The insertion delay is the mean clock arrival at the registers behind the ports,
counted from the edge at the clock port. Over all 7,079 register and SRAM clock
pins of ``clk_core``, the clock arrives within 2.40 ns with a skew of 0.52 ns at
the slow corner (own check of the clock tree, release 1.6 run, on the flow's
extraction).

``clk_axi`` is ``clk_core`` divided by two beside the clock generator, and its
rising edges coincide with every other rising edge of ``clk_core``. The block
times the paths between the two as synchronous paths with both edges at their
ports at the same time. You must balance the two clock paths up to the ports so
that the ``clk_axi`` edge arrives no more than 0.203 ns after and no more than
0.250 ns before the ``clk_core`` edge at the fast corner. These limits are the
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
     - 2.949
     - 0.203
     - ``clk_axi`` late
     - views at 6a94f2e
   * - ``clk_axi`` to ``clk_core``
     - 2.121
     - 0.250
     - ``clk_axi`` early
     - views at 6a94f2e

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
alone. The behaviour below is stated in the Interface specification, Resets.
The own reset check found no unknown value on the control outputs after all
three resets together and after each reset alone (own check, release 1.6 run,
a simulation of the layout's netlist without cell delays).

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

Release 1.6 has the register map of release 1.5, which the Interface
specification gives in section Registers. The entries below matter to driver
code.

.. list-table::
   :header-rows: 1

   * - Register
     - Bit
     - Behaviour
   * - STATUS (0x008)
     - [4] ``CLIP``
     - Sticky, set when the subtractor limits e[n] with EN = 1, cleared by
       writing 1 and by the core reset
   * - IRQ_EN (0x00C)
     - [4]
     - Enables ``CLIP`` onto ``irq``
   * - RELEASE (0x010)
     - [0]
     - Writing 1 frees the readback half and clears ``BLOCK_DONE``

Driver code that writes IRQ_EN with all ones also enables the ``CLIP``
interrupt. The Interface specification, section Limiting flag, states how the
flag meets a clear, a flush and each reset.

A driver that frees the readback half with ``RELEASE`` needs no ``STATUS``
write for bit 0. It should not issue one after the release, since that write
can clear the flag of a block that ended between the two writes (Interface
specification, section Blocks). Driver code that writes ``STATUS`` before
``RELEASE`` works as well. A block end sets ``HELD``, ``BLOCK_DONE`` (or
``OVERRUN``) and ``BLKINFO`` at one core edge, so a driver that polls
``STATUS`` never sees ``HELD`` set by a block end without its ``BLOCK_DONE``.

Spare cells
-----------

Release 1.6 holds 23 clusters of spare cells, 460 cells in all, for a
metal-only fix at the block level or from the chip. The spare stage placed and
routed them on the routed layout by the plan ``eco/spare_plan_1_6.json``. Each
cluster has two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, one each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_a22oi_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_2`` and
``sg13g2_buf_4``, one scan flip-flop with reset (``sg13g2_sdfrbpq_1``) and two
diodes (``sg13g2_antennanp``). Their inputs are tied through the cluster's own
tie cells (three ``sg13g2_tielo`` and one ``sg13g2_tiehi``), their outputs and
the diodes' pins are open, and the flip-flop's clock is tied low with its reset
inactive. The cells are named ``spare_CLUSTER_KIND_INDEX`` (for example
``spare_c07_nand2_0``) and marked dont_touch. A fix clears dont_touch on each
cell that it uses, cuts the cell's pins from the tie net, and joins them to the
logic. Every spare of release 1.6 is unused.

The gates of a cluster lie within 27 um of its centre below. The flip-flop
needs a wide gap and lies apart, at the origin given. Every flip-flop of the
register file, the AXI slave, the subtractor, the pairing logic, the frame
sequencer and the three FIFOs has a spare gate of each kind within 180 um and a
spare flip-flop within 210 um (the spare stage's report,
``build/spare/pnr/5_2_spares.rpt``, release 1.6 run). All distances in this
section are Manhattan distances between cell centres.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Gates, centre (um)
     - Flip-flop, origin (um)
   * - c01
     - 865, 1,285
     - 936.96, 1,304.10
   * - c02
     - 902, 1,220
     - 981.12, 1,243.62
   * - c03
     - 1,712, 1,120
     - 1,724.64, 1,118.88
   * - c04
     - 1,009, 1,011
     - 953.76, 1,031.94
   * - c05
     - 1,083, 1,052
     - 1,104.96, 1,013.04
   * - c06
     - 1,161, 1,046
     - 1,184.16, 1,088.64
   * - c07
     - 1,187, 1,041
     - 1,296.48, 1,069.74
   * - c08
     - 1,314, 1,069
     - 1,408.80, 1,096.20
   * - c09
     - 1,575, 936
     - 1,589.76, 941.22
   * - c10
     - 1,746, 999
     - 1,754.88, 1,047.06
   * - c11
     - 1,707, 730
     - 1,705.92, 684.18
   * - c12
     - 684, 631
     - 637.92, 650.16
   * - c13
     - 874, 618
     - 868.80, 687.96
   * - c14
     - 1,181, 641
     - 1,147.20, 665.28
   * - c15
     - 1,313, 613
     - 1,320.96, 616.14
   * - c16
     - 1,443, 720
     - 1,450.56, 714.42
   * - c17
     - 1,553, 679
     - 1,517.76, 687.96
   * - c18
     - 1,752, 710
     - 1,758.72, 790.02
   * - c19
     - 693, 490
     - 674.88, 472.50
   * - c20
     - 693, 450
     - 706.56, 419.58
   * - c21
     - 1,079, 436
     - 1,128.96, 446.04
   * - c22
     - 1,113, 438
     - 1,108.80, 362.88
   * - c23
     - 1,519, 448
     - 1,559.04, 461.16

The places are in the block's own coordinates, from its lower-left corner as
drawn (N). On the finished layout the planned units above have an unused spare
mux within 180 um of every flip-flop (``make spare-reach`` on the layout of
the release 1.6 run, farthest 168 um, in the register file). The other units
were not part of the cover. Those in the table below have flip-flops with no
spare mux within 180 um, so a fix there can need a base-layer ECO, with new
cells placed and the layout's masks below the metal changed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Within 180 um of an unused spare mux
     - Farthest (um)
   * - ``u_datapath.u_mac``
     - 658
     - 287
     - 445
   * - ``u_datapath.u_history``
     - 178
     - 79
     - 772
   * - ``u_datapath.u_window0`` to ``u_window3``, ``u_shadow_window``
     - 1,088
     - 22
     - 659
   * - ``u_datapath.u_tx_image``, ``u_rx_image``
     - 454
     - 373
     - 302
   * - ``u_datapath.u_coef``
     - 452
     - 283
     - 430
   * - ``u_stats.u_lines``
     - 2,176
     - 899
     - 787
   * - ``u_stats.u_cross``, ``u_cross_lane``, ``u_ref``, ``u_ref_lane``
     - 733
     - 3
     - 1,012
   * - ``u_stats.u_mixer``
     - 478
     - 302
     - 366
   * - ``u_stats.u_seq``
     - 21
     - 9
     - 239
   * - ``u_stats`` control registers
     - 95
     - 86
     - 219
   * - ``u_link``
     - 13
     - 12
     - 180.9
   * - ``u_reset_core``
     - 2
     - 0
     - 756

The abstract hides the cells, so a fix at the chip level is made in the block's
layout (its database, DEF and GDS) and the block's views are written again from
it.

Port budgets
------------

The port delays of the constraints count from the mean clock arrival at the
block's registers, not from the edge at the clock port. The Liberty views carry
this for you, because their setup, hold and output arcs are referred to the clock
ports. Sign-off met every port path at every corner (sign-off, release 1.6 run
(6a94f2e)). The slack that is left beyond each budget is:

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
     - 6.544
     - 0.087
     - views at 6a94f2e
   * - ``cv_out_*``
     - ``clk_conv``
     - 7.3 out, 0 minimum
     - 7.353
     - 0.136
     - views at 6a94f2e
   * - ``s_axi_*`` inputs
     - ``clk_axi``
     - 8.7 in, 0 minimum
     - 4.927
     - 0.060
     - views at 6a94f2e
   * - ``s_axi_*`` outputs
     - ``clk_axi``
     - 8.7 out, 0 minimum
     - 7.270
     - 0.160
     - views at 6a94f2e
   * - ``irq``
     - ``clk_axi``
     - 8.7 out, 0 minimum
     - 7.506
     - 0.172
     - views at 6a94f2e

These slacks are estimates on the flow's own extraction (see Views).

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
     - 0.19% on ``VDD`` (2.24 mV), 0.19% on ``VSS`` (2.22 mV)
     - sign-off, release 1.6 run (6a94f2e)
   * - Share of the 3% drop limit that is left for the chip's grid
     - 2.81% on ``VDD``, 2.81% on ``VSS``
     - sign-off, release 1.6 run (6a94f2e)
   * - Power of one instance in the workload run, typical corner
     - 51.28 mW, about 43 mA at 1.2 V
     - sign-off, release 1.6 run (6a94f2e)

The chip carries two instances, so budget about 103 mW for both. The drop and
power are estimates, because the activity comes from a simulation without cell
delays and the drop is static with ideal supplies at the pins.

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
   * - 0
     - 1,022
     - ``clk_core``
     - own scan check, release 1.6 run
   * - 1, 2, 3, 5, 6
     - 1,023 each
     - ``clk_core``
     - own scan check, release 1.6 run
   * - 4
     - 1,023
     - ``clk_core``, ending in the 89 ``clk_axi`` flip-flops behind the
       lockup latch ``scan_lockup_4_0``
     - own scan check, release 1.6 run
   * - 7
     - 635
     - ``clk_conv``
     - own scan check, release 1.6 run

A full load takes 1,023 shift cycles, 40.9 us at 25 MHz. No chain crosses
between ``clk_conv`` and the core clocks. The 23 spare flip-flops are on no
chain until a fix stitches one in (see Spare cells).

Views
-----

``make spare-views`` writes the views of release 1.6 into
``build/spare/views``, and ``make spare-views-timing`` times the netlist with
the constraints and parasitics views at each corner. ``make views`` and
``make views-timing`` do the same in ``build/views`` for the layout before
the spare cells, which is not handed off. The first line of every view names
the commit, the run (``VIEWS_RUN``, by default the name of the folder that
``build/`` links to and the time at which make started) and the layout that
made it.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Run on it
     - Not run
   * - Abstract
     - ``sic.lef``
     - Read back by ``make spare-views``, reserved tracks and pins checked
     - No routing or grid trial at chip level
   * - Liberty, func mode
     - ``sic_slow.lib``, ``sic_typ.lib``, ``sic_fast.lib``
     - Read by ``make spare-views-timing``
     - No comparison with the timing of the netlist. There is no model of the
       shift mode
   * - Netlist
     - ``sic.v``, ``sic_pg.v`` with supply pins
     - ``sic.v`` is the same as the netlist of the finished layout, and
       ``make spare-views-timing`` links and times it
     - ``sic_pg.v`` was not compared with the layout or simulated
   * - Parasitics
     - ``sic_slow.spef``, ``sic_typ.spef``, ``sic_fast.spef``
     - Read by ``make spare-views-timing``
     - Not compared with the parasitics that sign-off extracted
   * - Constraints
     - ``sic_func.sdc``, ``sic_shift.sdc``
     - ``sic_func.sdc`` read by ``make spare-views-timing`` on ``sic.v``
     - ``sic_shift.sdc`` is not read back by make
   * - Layout
     - ``sic.gds``, a link to ``build/spare/pnr/final.gds``
       (``make spare-gds``)
     - DRC and LVS in the sign-off run, clean
     - Both treat the SRAMs as black boxes, and DRC did not check density

The Liberty and parasitics views are estimates, and their headers say so. The
kit's extraction rules are nominal only, so the slow and fast parasitics are the
nominal capacitance scaled by 1.12 and 0.88, and the SRAMs enter extraction as
their LEF abstracts. The SRAM timing is the kit's own Liberty at all three
corners, with the fast SRAM corner at -55 C while the cells are at -40 C. The
views use the flow's own extraction and sign-off's cell Liberty. On them the
views' timing run gives a worst setup slack of 0.395 ns at the slow corner and
a worst hold slack of 0.023 ns at the fast corner, where sign-off gives 0.395 ns
and 0.041 ns (views at 6a94f2e, sign-off, release 1.6 run). Use ``sic_pg.v``
for checks that need supply pins, and ``sic.v`` for timing.
