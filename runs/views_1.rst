Hand-off views of the first full pass
=====================================

The views were built at commit a520e0c on the layout of the first full pass
(final.odb sha256 306086446490bbb1, the database that its sign-off run read).
The earlier stages were held with make's ``-o`` option, so that only the views
were made:

.. code-block:: text

   make views VIEWS_RUN="first full pass" -o build/pnr/final.odb -o build/pnr/final_slow.spef \
       -o build/pnr/final_typ.spef -o build/pnr/final_fast.spef -o build/rules/reserved_tracks.tcl \
       -o build/rules/padded_cells.txt -o build/rules/padding.tcl -o build/rules/clock_rule.tcl
   make views-timing (same options)

The four view sessions and the abstract check took 77 s at four threads, and
``make views-timing`` took 33 s.

Abstract
--------

The first pass's abstract left a 0.62 um band open around each reserved track,
but the obstructions between the bands were 1.30 um (Metal4) and 1.06 um
(Metal5) wide. The kit's spacing table asks 0.24 um beside a shape of 0.39 um
or more over a parallel run of 1 um, so a router that follows the table could
use no reserved track. The obstructions between the bands now carry
``DESIGNRULEWIDTH 0.2``, which holds a wire on the track to the 0.21 um that the
block's own wires kept from the routing obstruction on it. The new check reads
the abstract back and judges each track with the spacing table:

.. code-block:: text

   abstract: 225 signal pins on Metal2 Metal3, VDD 19 shapes and VSS 19 shapes on TopMetal2
   abstract: Metal4 reserved every 1.920 um in x, 972 tracks, 972 open outside the SRAMs, 252 of them over their whole length
   abstract: Metal5 reserved every 1.680 um in y, 793 tracks, 793 open outside the SRAMs, 392 of them over their whole length
   check-abstract: Metal4 972 reserved tracks, 972 open outside the SRAMs, Metal5 793 reserved tracks, 793 open outside the SRAMs, 225 signal pins, supply on TopMetal2, 0 pin faults, PASS

.. list-table::
   :header-rows: 1

   * - Abstract
     - Metal4 tracks open outside the SRAMs
     - Metal5 tracks open outside the SRAMs
   * - First pass, without a design-rule width
     - 0 of 972
     - 0 of 793
   * - a520e0c
     - 972 of 972
     - 793 of 793

Headers
-------

Every view begins with a line such as:

.. code-block:: text

   # sic abstract, commit a520e0c, run first full pass, layout final.odb sha256 306086446490bbb1. SRAMs blocked whole on Metal4 and Metal5 by their outlines.
   /* sic timing, fast corner, mode func, commit a520e0c, run first full pass, layout final.odb sha256 306086446490bbb1. Estimate: parasitics from the kit's nominal extraction rules with capacitance scaled by 0.88, with the SRAMs extracted as their LEF abstracts. SRAM timing from the kit's Liberty at -55 C, the cells at -40 C. */

The netlist without supply pins is the same as ``build/pnr/final.v`` below its
header line (``cmp``).

Timing of the views
-------------------

.. code-block:: text

   views-timing: slow setup slack, converter inputs 6.111, converter outputs 7.673, AXI inputs 5.358, AXI outputs 7.010, irq 7.547, clk_core to clk_axi 2.904, clk_axi to clk_core 2.485 ns
   views-timing: fast hold slack, converter inputs 0.066, converter outputs 0.142, AXI inputs 0.041, AXI outputs 0.152, irq 0.161, clk_core to clk_axi 0.082, clk_axi to clk_core 0.222 ns
   views-timing: slow, whole block: worst setup -0.607 ns, worst hold 0.053 ns
   views-timing: typ, whole block: worst setup 3.008 ns, worst hold -0.019 ns
   views-timing: fast, whole block: worst setup 3.429 ns, worst hold -0.078 ns

The whole-block figures repeat the flow's own extraction (WNS -0.607 ns at the
finishing stage) and are worse than sign-off's (-0.387 ns setup, -0.037 ns hold),
which extracts the layout itself. The typical-corner hold miss of -0.019 ns
appears on the flow's extraction only.

Not checked
-----------

No chip-level placement, routing or grid trial was made with the abstract, so it
is not known whether the chip's router honours ``DESIGNRULEWIDTH`` or reaches the
pins under the tool's whole-layer obstructions on Metal2, Metal3 and TopMetal2.
The Liberty views were not compared with the timing of the netlist in a chip
context, and there is none for the shift mode. The netlist with supply pins and
the shift constraints were read once by hand (``sic_shift.sdc`` on ``sic.v``
with the slow parasitics gave a worst setup slack of 5.888 ns), not by make.
