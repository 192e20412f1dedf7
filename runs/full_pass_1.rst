First full pass
===============

The frozen RTL (c190b08) was taken from synthesis to GDS with the flow at
commit 33e189d (antenna margin 10), at four threads, and ``signoff run
signoff/sic.toml`` was run whole on the result. ``make own-checks`` followed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 30 s
     - 41,327 cells, 7,791 flip-flops
   * - Floorplan, scan, grid
     - 30 s
     - core 1,800.96 x 1,285.20 um, 52.06%
   * - Placement
     - 3 min
     - WNS +1.051 ns, hold -0.690 ns (ideal clocks)
   * - Clock tree
     - 3 min
     - insertion 2.340 ns, skew 0.268 ns over 7,077 sinks; WNS +0.084 ns, hold +0.089 ns (slow) and +0.047 ns (fast)
   * - Global route
     - 11 min
     - overflow 0; WNS +0.047 ns, hold +0.132 ns (slow) and +0.051 ns (fast) after two repair rounds
   * - Detailed route
     - 27 min
     - 0 violations, 1 antenna net
   * - Fill, extraction, GDS, views
     - 10 min
     - 69,563 fill cells; WNS -0.607 ns on the flow's own extraction
   * - Sign-off run
     - 20 min
     - DRC alone 24 min of CPU on ten jobs

The tool's own lines from the global route stage:

.. code-block:: text

   Global route: overflow 0 after 69 s
   Global route, slow corner: WNS -4.949 ns, TNS -176.471 ns, worst hold slack 0.064 ns
   After repair_design, slow corner: WNS -0.581 ns, TNS -1.019 ns, worst hold slack 0.009 ns
   After timing repair round 1, slow corner: WNS 0.047 ns, TNS 0.000 ns, worst hold slack 0.132 ns
   Global route, final, slow corner: WNS 0.047 ns, TNS 0.000 ns, worst hold slack 0.132 ns

Sign-off
--------

DRC, LVS, the grid, IR drop, power, routing, macros, placement, corners,
parasitics, clocks, the constraints checks, equivalence of the final netlist
with the synthesized one and with the RTL, gate-level simulation of all twelve
bench runs on both netlists, bench, coverage and mutants all pass. The first
run also failed crossings (6,060 crossings not listed) and structure (two
constant response bits and four unread address bits). Both pass since the
configuration lists the synchronizers, FIFO words, resets and the related
core and AXI clocks, and gives the reasons for the six port bits.

Static IR drop is 0.21% on VDD and 0.23% on VSS (2.76 mV worst), fed over the
block's 19 TopMetal2 pin straps, so the chip's own grid above is not counted.
Power is 59.5 mW in the workload run at the typical corner. The run was
repeated with ``--record`` once crossings and structure were listed. It ended
``SIGNOFF OPEN sic (not signed off): 26 passed; open: antenna, slack,
electrical`` and wrote the figures to the runs table of sign-off
(``runs/signoff.csv``).

What fails:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.38733 ns (at least 0), u_datapath.u_coef.coef_word[37]$_DFF_P_/Q
        to u_datapath.u_mac.g_lane[2].u_lane.part_low[23]$_DFF_P_/D; 3 of 16471 endpoints miss, by 0.9161 ns in all
   fail hold/func/fast_1p32V_m40C: -0.036719 ns (at least 0), u_datapath.u_tx_image.u_data[14]$_DFFE_PP_/Q
        to u_datapath.u_history.u_bank0.u_macro/A_DIN[14]; 3 of 16440 endpoints miss, by 0.05751 ns in all
   fail nets: 1 nets break an antenna rule: net17791 on Metal3 at fanout17710/A (ratio 243.78, at most 200.00)
   fail slew/func/slow_1p08V_125C: 73 pins over; worst u_stats.u_lines.u_gate.u_cell_split1/SCE 5.652 ns (at most 2.507)
   fail fanout/func/slow_1p08V_125C: 29 pins over; worst clkbuf_0_clk_core_tap_0_out_regs/X 32 (at most 8)

The own checks:

.. code-block:: text

   check-reset-x: 4 reset steps, 0 X or Z samples on 11 control outputs, PASS
   check-scan: 8 chains, 7791 flip-flops, 8303 bits compared, 0 wrong (0 unknown), 0 clock pins without the shift clock, PASS
   check-clock-tree: insertion 2.31 ns (at most 2.7), skew 0.49 ns (at most 0.6), 7077 clock pins, parasitics SPEF final_slow.spef, PASS
   check-outline: utilization 52.06%, die 1864.32 x 1330.56 um, aspect 1.401 east-west, PASS
   check-conformance: unpadded cells 1884, clock wire below Metal4 3219, reserved-track shapes 0, FAIL

The reset check above ran on the synthesized netlist. Run again on the final
netlist (``make check-reset-x RESET_X_NETLIST=build/pnr/final.v``) it gave the
same line.

Causes and next work
--------------------

The setup misses are on the coefficient word into the far MAC lanes, which the
repair at global route met by 0.047 ns and extraction then lost. The hold misses
are the history SRAM's data-input hold at the fast corner, repaired with a
margin of 0.05 ns that the extracted wires ate. The slew misses are the scan
enable of the clock-gate copies that the clock tree adds, which no repair step
buffers, and the fanout misses are the root buffers of the clock taps, which
drive up to 32 leaf buffers. The conformance misses are cells placed by repair
and fill next to padded cells, and trunk and tap nets that the router took
below Metal4. The route settings held an antenna margin of 30 when this run
started, and were set back to 10 so that they match the run. A margin of 30 has
not been run yet. Each of these is for an ECO on this database or
the next pass. The clock tree check read 2.31 ns and 0.49 ns on the extracted
slow corner, against 2.54 ns and 0.35 ns on placement estimates.
