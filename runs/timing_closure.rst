Setup and hold closure
======================

The first full pass (33e189d) missed setup by 0.387 ns at the slow corner
(coefficient word register to MAC lane 2) and hold by 0.037 ns at the fast
corner (transmit image into the history SRAM's data inputs). Global route had
read +0.047 ns and +0.051 ns on the same paths.

Correlation
-----------

The estimate-to-extraction table is in the record "Correlation". It found two
causes:

* The flow timed the cells with the kit's Liberty (revision 0.1.4) and
  sign-off with the installed flow's copy (revision 0.1.3), which is faster.
  On the same database and parasitics that alone made the flow read -0.607 ns
  where sign-off read -0.387 ns. The back end now times with sign-off's
  files, and synthesis keeps the kit's.
* The installed flow's wire values give Metal5 half its extracted
  capacitance and Metal2 and Metal3 several times their resistance. Over the
  worst 200 setup endpoints the estimate at global route then differs from
  sign-off by a standard deviation of 0.30 ns, with a 5th percentile of
  -0.675 ns. With signal values fitted to the extraction
  (``flow/wire_rc.tcl``) the 5th percentile is -0.256 ns.

From that table, global route repairs setup with a margin of 0.3 ns and hold
with 0.07 ns. Whatever sign-off would still see is left to the ECO stage,
which extracts the routed database as sign-off does.

Paths that detour round an SRAM row (finding F-3)
-------------------------------------------------

The four coefficient SRAMs block Metal1 to Metal4 across 44% of the core
width. On the first pass, 584 nets crossed an SRAM row at placement and 414
at global route, routed at 1.81 times their Manhattan length, and 105 of the
worst 200 setup paths at global route carried one (record "Correlation").
The measures above met every such path at sign-off without moving a unit,
and the worst setup path of the fourth pass starts and ends inside MAC lane 7
with 0.092 ns to spare. Whether that path crosses a row was not measured. A
move of the SRAMs within the outline was not run, so the choice between the
two rests on the local run alone, and no floorplan or RTL change was made.
The detours remain the largest single source of estimate error.

Results
-------

.. list-table::
   :header-rows: 1

   * - Pass
     - Liberty, wire values, margins
     - Global route WNS / hold fast
     - Sign-off setup (slow)
     - Sign-off hold (worst corner)
   * - First full pass
     - kit, installed flow's, 0 / 0.05 ns
     - +0.047 / +0.051 ns
     - -0.387 ns, 3 endpoints
     - -0.037 ns (fast), 3 endpoints
   * - Second pass
     - kit, installed flow's, 0.3 / 0.05 ns
     - +0.303 / +0.050 ns
     - -0.017 ns, 1 endpoint
     - -0.024 ns (fast), 17 endpoints
   * - Third pass
     - sign-off's, fitted, 0.3 / 0.07 ns
     - +0.324 / +0.070 ns
     - +0.002 ns (flow's extraction)
     - -0.012 ns (slow), 1 endpoint
   * - Fourth pass
     - as the third, SRAM delay chains at the SRAM
     - +0.349 / +0.071 ns
     - +0.092 ns
     - +0.033 ns (fast)

The third pass's one hold miss was an SRAM mask input at the slow corner. The
ECO stage, run on that database, met it in one round (see the record
"ECO"). On the fourth pass the ECO stage found nothing to repair.

Worst paths of the fourth pass at sign-off:

.. code-block:: text

   setup/func/slow_1p08V_125C: 0.091657 ns, u_datapath.u_mac.g_lane[7].u_lane.one[3]$_DFF_P_/Q
        to u_datapath.u_mac.g_lane[7].u_lane.part_low[22]$_DFF_P_/D
   hold/func/fast_1p32V_m40C: 0.03322 ns, u_datapath.u_mac.acc_q[12]$_DFF_P_/Q
        to u_datapath.u_coef.u_bank_b_lo.rdata[42]$_DFF_P_/SCD
   hold/func/slow_1p08V_125C: 0.15557 ns, u_stats.u_ref_lane.ram_wdata[7]$_DFF_P_/Q
        to u_stats.u_ref.u_macro/A_DIN[7]
   setup/shift/slow_1p08V_125C: 6.3008 ns, u_fifo_out.g_entry[0].entry_data[27]$_DFF_P_/Q
        to u_pairing.cv_out_i[11]$_DFFE_PN0P_/D
