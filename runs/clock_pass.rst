Clock pass run
==============

This run built the clock pass of the record "Clock wire below Metal4" from a
clean clone of the branch at 3fad821, with ``build/`` a link to an empty
folder under /var/cache, at four threads. It stopped five times on a fault of
the new code, and each time the fault was fixed, the fix was committed and the
run went on from the stage that changed (the faults are in that record and in
the table below). The clock tree and global route were built at a57075f. The
later commits changed only the hold procedures in ``flow/clock_nets.tcl``,
which those stages do not call, so ``make -o`` kept their databases, and the
clock pass, detailed route, ECO, finishing, views and the whole sign-off ran
at 278131f. A rebuild at a later commit rebuilds the clock tree and global
route, since their content stamps take in that file.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Floorplan, scan, grid, placement
     - 3 min
     - clock ports between reserved tracks (``clk_conv`` 0.42 um south),
       clock pins 1.44 um deep
   * - Clock tree
     - 4 min
     - 2,864 cells on 1,254 nets above the leaf level, 672 moved to free
       Metal4 columns, 21 with default-width columns on a double-width net;
       insertion 2.374 ns, skew 0.301 ns (estimates); 0 unpadded
   * - Global route
     - 19 min
     - overflow 0, WNS +0.304 ns, hold +0.177 ns (slow) and +0.066 ns
       (fast), 47 diodes, 2 tree cells unlocked by antenna repair and put
       back, 0 pins without a free Metal4 track, 0 unpadded
   * - Clock pass
     - 13 min
     - 0 violations, 1,254 nets held
   * - Detailed route
     - 19 min
     - 0 violations (first pass 843 s), 21 antenna nets repaired in one
       round (295 s), 0 left; clock wire above the leaf level on Metal4
       (46,322 um) and Metal5 (50,026 um) only; 0 unpadded
   * - ECO
     - 11 min
     - two rounds: hold at fast from -0.002 to +0.034 ns, fanout violators
       from 1 to 0, slew violators 2 and 2
   * - Sign-off
     - 26 min
     - see below

The clock tree figures were read from the stage's log as it ended. A rerun of
that stage, stopped at once, has since overwritten its log and report.

Stops, each fixed and committed before the run went on:

.. list-table::
   :header-rows: 1

   * - Stage
     - Stop
     - Fix
   * - Global route
     - 4 pins without a free Metal4 track: antenna repair unlocked four
       clock gates that got a diode on their scan enable, and the legalizer
       mirrored two of them
     - tree cells put back and locked before each legalization (3d3c231)
   * - Clock pass
     - 5 violations, Metal4 spacing from double-width wire beside a
       reserved track
     - columns for double-width nets on the midway tracks, longer clock
       port pins (8f6d05a)
   * - Clock tree
     - 21 delay buffers on double-width nets with no such columns
     - default-width columns for these (a57075f)
   * - Detailed route
     - first pass printed no progress, twice (33 and 11 minutes)
     - held pins disconnected (859530d), then the clock pass in a session
       of its own (9d9d6c6)
   * - ECO
     - ``no instance for the fanout violator``: an escaped cell name
     - look up the escaped name too (278131f)

The conformance report on the routed database (``make check-conformance
CONFORMANCE_DB=build/pnr/5_2_route.odb``):

.. code-block:: text

   conformance: clock network of clk_core clk_axi clk_conv, 1254 nets above the leaf level, 4 of them mixed, 1609 leaf nets
   conformance: 0 clock wire segments below Metal4 exempt, 0.000 um, 0 counted on 0 nets, 0.000 um
   conformance: 111757 block shapes on Metal4 and Metal5 outside the SRAMs, 0 on or within spacing of a reserved track
   check-conformance: unpadded cells 0, clock wire below Metal4 0, reserved-track shapes 0, PASS

Sign-off's verdict (``make signoff``, ``--record``, ``runs/signoff.csv``):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 91 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst wire19919/A 2.555 ns (at most 2.507), u_datapath.u_coef.u_bank_b_hi.u_macro/A_DIN[34] 0.5958 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 2 pins over; worst wire19919/A 2.555 ns (at most 2.507), u_datapath.u_coef.u_bank_b_hi.u_macro/A_DIN[34] 0.5958 ns (at most 0.5952)
   PASS  drc          3 of 3 items passed, 1428 s
   SIGNOFF FAIL sic (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Both pins were over their limit on the routed database already, by the ECO's
own extraction, and its two rounds left them. A 10% slew margin in the ECO's
repair, tried on a copy of the same routed database, left both after its
first round, and was taken out again. Why the repair leaves them is not found
yet; the item is in ``signoff/pending``.

The own checks, all passing:

.. code-block:: text

   check-reset-x: 4 reset steps, 0 X or Z samples on 11 control outputs, PASS
   check-scan: 8 chains, 7791 flip-flops, 8303 bits compared, 0 wrong (0 unknown), 0 clock pins without the shift clock, PASS
   check-clock-tree: insertion 2.35 ns (at most 2.7), skew 0.44 ns (at most 0.6), 7077 clock pins, parasitics SPEF final_slow.spef, PASS
   check-outline: utilization 52.06%, die 1864.32 x 1330.56 um, aspect 1.401 east-west, PASS
   check-conformance: unpadded cells 0, clock wire below Metal4 0, reserved-track shapes 0, PASS
   check-abstract: Metal4 972 reserved tracks, 972 open outside the SRAMs, Metal5 793 reserved tracks, 793 open outside the SRAMs, 225 signal pins, supply on TopMetal2, 0 pin faults, PASS

Worst paths at sign-off:

.. code-block:: text

   setup/func/slow_1p08V_125C: 0.36458 ns, u_datapath.u_coef.bus_bank$_DFFE_PN0P_/Q to u_regs.ack_rdata[9]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C: 0.034016 ns, u_stats.u_ref_lane.ram_addr[3]$_DFF_PN0_/Q to u_stats.u_ref.u_macro/A_ADDR[3]
   hold/func/slow_1p08V_125C: 0.14852 ns, u_stats.u_ref_lane.ram_wdata[8]$_DFF_P_/Q to u_stats.u_ref.u_macro/A_DIN[8]
   setup/shift/slow_1p08V_125C: 6.2 ns, u_fifo_out.g_entry[0].entry_data[5]$_DFF_P_/Q to u_pairing.cv_out_q[5]$_DFFE_PN0P_/D

Main figures against the closure run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run
     - Clock pass run
   * - Setup slack, slow
     - +0.092 ns
     - +0.365 ns
   * - Hold slack, worst corner
     - +0.033 ns (fast)
     - +0.034 ns (fast)
   * - Slew, fanout, capacitance misses
     - 0, 0, 0
     - 2, 0, 0
   * - Clock wire below Metal4, counted
     - 2,384
     - 0
   * - Insertion delay, skew (extracted, slow)
     - 2.49 ns, 0.52 ns
     - 2.35 ns, 0.44 ns
   * - IR drop, worst rail
     - 0.26%
     - 0.23%
   * - Power, workload, typical (estimate)
     - 61.3 mW
     - 61.4 mW
   * - Cell area
     - 1,013,244 um2
     - 1,016,374 um2
