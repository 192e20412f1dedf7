Clock tree fanout and slew
==========================

The first full pass (33e189d) ended with 29 clock buffers over the fanout
limit of 8 and 73 pins over the slew limit:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 29 pins over; worst clkbuf_0_clk_core_tap_0_out_regs/X 32 (at most 8)
   fail slew/func/slow_1p08V_125C: 73 pins over; worst u_stats.u_lines.u_gate.u_cell_split1/SCE 5.652 ns (at most 2.507)

Every fanout miss was the root buffer that the stock tree builder puts at the
top of a leaf tree. With a buffer only every 300 um, a tap region of a few
hundred micrometres needs no buffer between the root and its clusters, so the
root drove 16 or 32 of them. Every slew miss was the scan enable of a clock
gate copy. The copies share the original gate's scan enable net, and the
repair at global route ran with ``scan_en`` held at 0 by the functional
constraints, so ``repair_design`` skipped that net as a constant.

Fixes, in ``flow/cts.tcl`` and ``flow/grt.tcl``:

* The tree builder places a buffer every 100 um (``CTS_BUF_DISTANCE``).
* After the tree is built, any clock net with more than eight loads has its
  loads halved by position until each part holds eight or fewer, and each
  part gets a ``sg13g2_buf_8``. The stage stops if a clock net is still over.
* ``repair_design`` runs with ``scan_en`` free, in the clock tree stage once
  the copies exist and again at global route.

The two buffer distances were run side by side on the same placement, and
100 um was kept:

.. list-table::
   :header-rows: 1

   * - Buffer distance
     - Nets split
     - Buffers added
     - Insertion (estimate)
     - Skew (estimate)
   * - 300 um
     - 29
     - 74
     - 2.377 ns
     - 0.271 ns
   * - 100 um
     - 10
     - 20
     - 2.357 ns
     - 0.240 ns

The routed result of the 100 um tree with the kit's Liberty (second pass)
passed sign-off's fanout check and left one slew miss, on a
net from the coefficient bus mask register to an SRAM ``A_BM`` pin, which a
routing detour round the SRAM made long. The run with sign-off's Liberty and
fitted wire values (third pass) left one slew miss on a clock pin:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_datapath.u_coef.u_bank_a_lo.u_macro/A_CLK 0.6961 ns (at most 0.5952)

A delay chain that balances an SRAM was placed at the driver of the SRAM's
clock net, so a ``sg13g2_buf_2`` drove 270 um of wire to the SRAM's edge. An
SRAM's chain is now placed at its clock pin.

Gate-level simulation of all twelve bench runs passed on the final netlist of
the 100 um tree (``gatesim`` 24 of 24), so the gate copies and split buffers
keep every register clocked. The tree follow-up of the first session that
failed a workload run was not kept in the repository, so its failure could
not be traced; this tree was built again and checked instead.
