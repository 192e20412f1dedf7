Clock wire below Metal4
=======================

The rules route clock nets above the leaf level on Metal4 and Metal5 only.
The first full pass (33e189d) counted 3,219 segments (10,728 um) of such wire
below Metal4. The conformance report now counts a net as above the leaf level
whenever it drives a clock buffer, inverter or gate, which adds the nets that
also drive a register (finding F-1: two nets, 26 segments), and it splits the
figure by cause. On the first pass's database:

.. list-table::
   :header-rows: 1

   * - Cause
     - Segments
     - Length (um)
     - Counted
   * - Over a cell that the net connects to
     - 1,231
     - 1,600.17
     - no, exempt
   * - At a cell pin's via stack, at most 0.72 um
     - 23
     - 15.64
     - no, exempt
   * - At another via stack
     - 59
     - 37.58
     - yes
   * - Planar run
     - 1,932
     - 9,461.91
     - yes

The exemption is stated in the plan's manufacturability rules. Its bad input
(``tests/cases/conformance_exempt.def``) shows a Metal2 and a Metal3 segment
outside it being counted.

Reading the routed nets against their global-route guides gave the causes of
the planar runs. Global route gives each pin's routing cell (7.2 um square)
guides on Metal1 to Metal3 for pin access, and 1,090 planar segments lie
wholly inside such guides, where the pins of one net share or adjoin a
routing cell. Another 693 left their guides where Metal4 was crowded. 108 are
on nets whose pins all sit in one routing cell, 72 of them between the
buffers of a delay chain. None crosses an SRAM, and no net above the leaf
level was created after global route.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - Take every Metal2 and Metal3 guide off the 1,233 nets above the leaf
       level and cover each pin's routing cell with Metal4
     - Detailed route stopped at once: ``[ERROR DRT-0218] Guide is not
       connected to design for net clk_core``. The router needs every pin's
       guides joined up to the routing layer, and the clock ports are on
       Metal3.
   * - Move only the Metal2 and Metal3 guides outside pin cells to Metal4
     - 41 guides on 1,233 nets qualified, since global route keeps these
       nets on the clock layers everywhere but at pins. Not routed, as it
       could not change the figure.
   * - Route with a finer routing cell (3.6 um) so that the pin cells shrink
     - Global route ignored a cell grid set in the database and kept 7.2 um.

Figures on later passes, with the same report:

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets above the leaf level
     - Exempt segments
     - Counted segments
     - Counted length (um)
   * - First full pass
     - 920
     - 1,254
     - 1,991
     - 9,499
   * - Second pass
     - 1,233
     - 1,392
     - 2,248
     - 10,419
   * - Third pass
     - 1,303
     - 1,437
     - 2,381
     - 11,178
   * - Closure run
     - 1,303
     - 1,451
     - 2,384
     - 11,708

The figure stays open. The detailed router in this installation has no
per-net layer range and keeps pin access inside the global router's cells, so
the remaining wire is where pins of one clock net lie within a routing cell or
two of each other. The class is listed in ``signoff/pending`` with its figure.
