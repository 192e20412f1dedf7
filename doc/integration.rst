Integration notes
=================

The canceller is delivered as a hard macro named ``sic``. The repeater chip
carries two instances, one per direction, and both use the same views. This note
tells you what the chip must provide around the macro.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - What the chip provides
   * - ``clk_core``
     - 115 MHz
     - From the clock generator, entering at the southwest corner. The
       macro's own tree has an insertion delay of at most 2.7 ns at the slow
       corner.
   * - ``clk_axi``
     - 57.5 MHz
     - ``clk_core`` divided by 2 beside the clock generator, with rising edges
       aligned to every other ``clk_core`` edge. Paths between the two are
       timed as synchronous, so the chip must keep the skew between the two
       ports within the budget of the macro's Liberty view.
   * - ``clk_conv``
     - 61.44 MHz
     - From the converter side. Asynchronous to the other two.

Drive the clock ports with a cell no weaker than ``sg13g2_buf_8`` and every other
input with a cell no weaker than ``sg13g2_buf_4``. Every output is characterized
for a load of 10 fF.

Resets
------

Each domain has its own active-low reset, synchronized inside the macro. Hold a
reset low for at least four cycles of its clock while the clock runs. The
outcome of each reset alone is stated in the Interface specification, Resets.
The converter streams may run while the core or the AXI side is in reset. The
samples are then dropped and pairing starts again after the reset.

Signal budgets
--------------

The macro's Liberty views are timed from the mean clock arrival at its
registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay outside the macro
   * - ``cv_*``
     - ``clk_conv``
     - 7.3 ns
   * - ``s_axi_*``, ``irq``
     - ``clk_axi``
     - 8.7 ns

Pins and abstract
-----------------

Converter streams and ``clk_conv`` are on the east edge, the AXI4-Lite port and
``irq`` on the north edge, scan on the south edge, and ``clk_core``, ``clk_axi``
and ``rst_core_n`` on the west edge within 40 um of the southwest corner. Signal
pins are on Metal2 to Metal5. The supply pins VDD and VSS are straps on
TopMetal2. Every fourth Metal4 and Metal5 track, counted from the macro origin,
is reserved for the chip's converter control wiring and is left open in the
abstract outside the SRAMs, so the chip can route those tracks across the macro.

Scan
----

In shift mode every clock port runs at 25 MHz and ``scan_en`` is high. The eight
chains are ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` holds every reset
inactive and opens every clock gate while it is high. Keep it low in operation.

In the first full pass, chains 0 to 6 hold 1,022 or 1,023 flip-flops each.
Their flip-flops are on clk_core, except that chain 4 ends with the 89 clk_axi
flip-flops behind a lockup latch. Chain 7 holds the 633 clk_conv flip-flops.

Views
-----

``make views`` writes the hand-off views of the routed macro into
``build/views``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Abstract
     - ``sic.lef``
   * - Liberty, one for each corner
     - ``sic_slow.lib``, ``sic_typ.lib``, ``sic_fast.lib``
   * - Netlist
     - ``sic.v``
   * - Parasitics, one for each corner
     - ``sic_slow.spef``, ``sic_typ.spef``, ``sic_fast.spef``
   * - Constraints
     - ``sic.sdc``

Each Liberty view is written in an OpenROAD session of its own, so that no
corner's delays leak into another's. The views of the current release come
from a layout that is not signed off. Its open items are in the README.
