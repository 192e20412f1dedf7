Coefficient SRAM arrangement
============================

The four coefficient SRAMs (``RM_IHPSG13_1P_64x64_c2_bm_bist``, 784.48 x
64.36 um) lie across the east half as four rows, and no vertical layer passes
them. The floorplan stage now takes ``SRAM_ARRANGEMENT``: ``rows`` is the
present arrangement and stays the default, and ``edges`` is the one tried
here. Both build from the same scripts within the same outline, ports, halos
and channels, and ``make check-floorplan`` holds each to its own orientations.

The present arrangement was built at fcc22d3 through global route. The
``edges`` arrangement was built three times from the same netlist, with
``make place SRAM_ARRANGEMENT=edges`` and then ``make cts grt`` at four threads,
at 3f0bf78, ab2f4ef and 5be6a08. None of the three reached a global-route
database without overflow.

Cause
-----

The data flow on the placed database at fcc22d3 does not follow the lane
bands of the floorplan. Each lane selects 14 window samples, and the placer
puts all eight next to the tap windows in the south (y 190 to 620 um), so
lanes 4 to 7 lie 300 to 880 um south of the pins of ``u_bank_b_hi`` and
``u_bank_a_hi``. Of the 531 crossing nets at placement, 297 cross
``u_bank_a_lo``, which lies in the middle of that cluster.

A column of the four along the east edge, with the converter ports between
its halves, keeps two SRAMs of full width inside the east half, as rows do,
because an unrotated SRAM is 784 um wide however the four are stacked. It was
not built. ``edges`` moves the inner SRAMs instead, so that each pair lies
along the north or south edge and the middle of the east half is open:

.. code-block:: text

   C1 u_bank_a_hi  R0, pins south      top row
      rows for C1's capture register   12 rows between the halos
   C3 u_bank_b_hi  R0, pins south      faces the middle
      lanes, FIFOs, rx image, subtractor, converter ports
   C0 u_bank_a_lo  MX, pins north      faces the middle
      rows for C2's capture register
   C2 u_bank_b_lo  MX, pins north      above the south trunk band

The capture register of an outer SRAM then lies between the pair, and only its
64 registered outputs and the SRAM's inputs have to go round the west end of
the inner SRAM. Those paths hold a multiplexer at most.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Rows between each pair
     - Result
   * - edges 1
     - 3f0bf78
     - open
     - placed and tree built. Global route left an overflow of 1,041 after
       893 s and 148 extra iterations (14 iterations and 61 s on rows), with
       the double-width rule dropped on ``clk_core_spine_6_out`` and
       ``clk_core_tap_10_out``, and the stage stopped
   * - edges 2
     - ab2f4ef
     - partial blockage, 25%
     - tree stage failed: no free sites within 64 of trunk cell
       ``u_datapath.u_coef.u_bank_b_lo.rdata[1]``
   * - edges 3
     - 5be6a08
     - partial blockage, 50%
     - tree stage failed: ``clk_core_tap_11`` and
       ``clkbuf_0_clk_core_tap_7_out`` not in a row (DPL-0033)

In run 1 the placer filled the rows between C2 and C0 with lane logic (lane 3
spans y 60 to 469 um), so 225 nets still crossed ``u_bank_a_lo``. The first
global route of that run was stopped while it still iterated, and the stage was
then run again alone on the same tree database to its end. Every one of the 921
congested boxes in its report lies over or between the south pair (x 1,044 to
1,843 um, y 94 to 317 um), where all the nets of those rows must leave by the
west end. The partial blockages kept the lanes out but pushed the outer capture
registers away from their SRAMs' pins, most of them into the south trunk band
or west of the pair, and the tree stage of run 2 failed on one of them, at the
west end of C2. Why two taps of run 3 were put off the rows was not looked
into.

Lines from the crossing reports and the stage logs, with database paths
shortened:

.. code-block:: text

   rows (fcc22d3):    Crossing nets: 531 in 4_place.odb
   rows (fcc22d3):    Routed crossings: Manhattan 146410 um, global route 242341 um, ratio 1.66
   rows (fcc22d3):    Worst 200 setup paths at global route: 71 carry a crossing net
   edges 1 (3f0bf78): Crossing nets: 500 in 4_place.odb
   edges 1 (3f0bf78): Global route: overflow 1041 after 893 s
   edges 3 (5be6a08): Crossing nets: 320 in 4_place.odb
   edges 3 (5be6a08): Pin columns: 2632 cells on 1101 clock nets above the leaf level, 575 moved
   edges 3 (5be6a08): [WARNING DPL-0004] Placed in rows check failed (2).

Results
-------

Crossing nets are counted by ``scripts/sram_crossings.tcl`` as the
``sram-crossings`` target runs it. It leaves SRAM pins out, so a net from an
SRAM pin to a capture register on the far side of another SRAM is not counted.
The second row of the table therefore counts the capture flip-flops (``rdata``,
64 per SRAM) that lie outside the space between their SRAM's pin edge and the
next SRAM or the core edge. Signal wire is the sum of the longer side of every
guide box of the signal nets, which is how the crossing script measures a
route. Repair buffers are the cells named ``input``, ``output``, ``fanout``,
``place``, ``wire``, ``max_length``, ``rebuffer``, ``load_slew`` and
``max_cap`` followed by a number (``sg13g2_buf_1`` to ``sg13g2_buf_16``). Hold
buffers (``hold``, mostly ``sg13g2_dlygate4sd3_1``) are given apart. Slack is
at the slow corner with placement or global-route estimates, and the clock
figures are the tree stage's estimates. Power is from ``make power-estimate``,
which reads the workload's activity from sign-off's simulation of the
database's netlist and reports at the typical corner with placement parasitics,
so every power figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - rows (fcc22d3)
     - edges 1 (3f0bf78)
     - edges 2 (ab2f4ef)
     - edges 3 (5be6a08)
   * - Crossing nets at placement
     - 531
     - 500
     - 255
     - 320
   * - Capture flip-flops away from their SRAM's pins, placement
     - 0 of 256
     - 10
     - 113
     - 129
   * - Crossing nets at global route
     - 384
     - not reached
     - not reached
     - not reached
   * - Their length over Manhattan, global route
     - +95,931 um (242,341 against 146,410, 1.66 times)
     - not reached
     - not reached
     - not reached
   * - Worst 200 setup paths with a crossing net
     - 71
     - not reached
     - not reached
     - not reached
   * - Repair buffers after placement
     - 4,391 (33,126 um2): fanout 1,414, place 2,759 (2,529 buf_1), input
       135, output 81, wire 2
     - 4,404 (33,111 um2): fanout 1,405, place 2,781, input 135, output 81,
       wire 1, load_slew 1
     - 4,440 (33,619 um2): fanout 1,409, place 2,810, input 135, output 81,
       wire 4, load_slew 1
     - 4,435 (33,478 um2): fanout 1,398, place 2,813, input 135, output 81,
       wire 5, load_slew 3
   * - Repair buffers after global route
     - 6,195 (71,825 um2): wire 1,698 (1,379 buf_8, 317 buf_4), max_length
       40, rebuffer 25, fanout 1,456, place 2,758, ports 216, 2 others.
       Hold 494 (8,101 um2)
     - not reached
     - not reached
     - not reached
   * - Signal wire at global route
     - 5,945,612 um in guides on 56,607 nets. The router's
       total over all nets is 4,195,929 um
     - not reached
     - not reached
     - not reached
   * - Global-route overflow
     - 0
     - 1,041 (649 on Metal2, 291 on Metal4), all over and between the
       south pair
     - not reached
     - not reached
   * - WNS / TNS at placement
     - +1.083 / 0.000 ns
     - +1.281 / 0.000 ns
     - +0.919 / 0.000 ns
     - +0.675 / 0.000 ns
   * - WNS / TNS after the tree
     - +0.531 / 0.000 ns
     - +0.630 / 0.000 ns
     - failed
     - failed
   * - WNS / TNS at global route
     - +0.301 / 0.000 ns
     - not reached
     - not reached
     - not reached
   * - Insertion delay, skew (``clk_core``)
     - 2.374 ns, 0.301 ns
     - 2.388 ns, 0.238 ns
     - failed
     - failed
   * - Power, global-route database
     - 61.74 mW, of which repair buffers 5.49 mW
     - not run (no database)
     - not run
     - not run
   * - Power, tree database
     - 58.80 mW, repair buffers 2.49 mW
     - 58.76 mW, repair buffers 2.44 mW
     - not run
     - not run

The present arrangement is the better one on these figures, because it is the
only one that reaches a global-route database. The first ``edges`` run is
slightly ahead at placement and after the tree (31 fewer crossing nets,
+0.10 ns of slack, 0.06 ns less skew, the same power within 0.04 mW), but its global
route left an overflow of 1,041, and the two runs that kept lane logic out of
the pair rows lost the capture registers instead. ``edges`` is not worth a
routed run as it stands. The outer capture registers would first need a
placement region of their own in the pair rows, and the off-row taps of run 3 a
cause, before the arrangement can be judged at global route. The default stays
``rows``, and the floorplan section of the Design plan is unchanged.

Not run or not checked
----------------------

* No ``edges`` run reached global route, so the crossing, wire, overflow,
  global-route slack and power figures of ``edges`` are missing.
* The global route of ``edges`` run 1 stopped on its overflow before the
  repairs, so it has no repaired database, slack or crossing figures. Its
  router total was 3,973,766 um over all nets, against 4,127,263 um in the
  first route of ``rows``, with 1,041 overflowing.
* ``make check-floorplan`` passed (13 of 13) on the placed databases of
  ``edges`` runs 2 and 3 with ``SRAM_ARRANGEMENT=edges``.
  ``make check-floorplan-test`` passed 4 of 4 on both, and the same script
  passed 4 of 4 on the placed database at fcc22d3 with ``rows``. Its new
  case runs the check with the other arrangement, which must fail on
  orientation.
* The floorplan stage was run again with the default at the head of the
  branch. Its SRAM places, orientations and clock ports equal those at
  fcc22d3. The stages after it were not run again with ``rows``.
* One run of each setting was made, so the spread between runs of the same
  setting is not known, and the small leads of ``edges`` run 1 at placement
  and after the tree may lie within it.
