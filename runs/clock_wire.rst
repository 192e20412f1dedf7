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
   * - Clock pass run, routed database
     - 1,254
     - 0
     - 0
     - 0

The reading above was wrong about the cause. The planar runs sit where the
router cannot climb from a pin to Metal4 at all: a pin reaches Metal4 by a
straight via stack only where a Metal4 track over its Metal1 is clear of the
reserved-track obstructions (0.2 um wide, every fourth track, 1.92 um apart,
with 0.21 um of spacing and half a wire on each side). The small tree cells'
pins are narrow, so whether a pin has such a track depends on the cell's site
in x modulo four. In ``sg13g2_buf_2``, for example, the input has one at three
of the four phases, and the output at three, but not the same three. A tree
cell placed at a bad phase forces the router onto Metal2 and Metal3, and the
rest of the net follows it there. On the closure run's tree database 377 pins
on nets above the leaf level had no free Metal4 track over them.

Three more tries, on that cause:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - Route the nets above the leaf level first and alone, on Metal4 and
       Metal5 only, on the closure run's tree database
     - No clock wire below Metal4, but 730 to 950 violations that the router
       did not clear: shorts and spacing to the reserved-track obstructions
       at the 377 blocked pins.
   * - The tree stage also moves each cell on these nets to the nearest
       sites where all its pins on them have a free Metal4 track (599 to 743
       of about 2,800 cells moved, at most 64 sites, none left blocked), and
       locks them there
     - Clock pass: one violation left after 868 s, Metal4 spacing between
       ``clk_conv`` and the reserved track at the east die edge. The port sat
       one Metal5 track from a reserved Metal5 track, so its double-width wire
       could not leave on Metal5 and jogged on Metal4 beside the edge.
   * - Also put each clock port on the Metal5 track midway between two
       reserved ones (``clk_conv`` moves 0.42 um south)
     - Clock pass: five violations left after 1,335 s, all Metal4 spacing
       (0.18 um) between a reserved-track obstruction and a double-width
       net on the track beside it, at two west ports and three tap buffer
       outputs. The double-width rule fits only on the Metal4 tracks midway
       between two reserved ones, and the pin columns had been chosen for
       the default width.
   * - Also give the pins of double-width nets columns on those midway
       tracks where the cell has such sites (21 delay buffers have none and
       keep default-width columns), and make each clock port's pin reach
       past one (1.44 um long, from 0.8 um)
     - Clock pass: 0 violations after 786 s, all 1,254 nets held. The other
       nets then routed round them with 0 violations (843 s), and one
       antenna round left 0 violations and 0 antenna nets. The route stage
       reports clock wire above the leaf level on Metal4 (46,322 um) and
       Metal5 (50,026 um) only. The conformance report on that database:
       0 segments below Metal4, exempt or counted.

Two faults in holding the clock nets came out of test runs on the tree
database, each fixed before the whole run. The router rewrites every net's
wire when it ends, which emptied the held nets' wire, so the wire is now
detached while held and attached again after. With a special net's pins
connected, the router's own pin access ended in a crash as it wrote the
access points back (signal 11 in ``dbITerm::setAccessPoint``). Routing with
``-no_pin_access`` on the clock pass's access points avoided it in a short
test, but in the whole run its first pass printed no progress in 33 minutes
and was stopped. The held nets' cell pins are now disconnected while held,
and the router runs its own pin access; a test pass of 200 nets round the
held nets then ended with no violation and no crash. At global route the antenna
repair unlocked four clock gates that got a diode on their scan enable, and
the legalizer mirrored two of them to their rows, which put a pin under a
reserved track. Each repairing stage now puts such cells back and locks
them before it legalizes.
