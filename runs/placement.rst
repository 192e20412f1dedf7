Placement run
=============

The flow was run from the synthesized netlist (47,264 cells, 7,814 flops and
8 SRAMs) through ``make floorplan scan pdn place`` at four threads, then
``make check-floorplan``, both check self-tests and the early sign-off run on
``build/pnr/4_place.odb``. Clocks are ideal and wires are estimated from the
placement with the platform's layer values. The figures below are from commit
aa15713.

Cause and fix
-------------

The scripts completed on the first pass, but only the placement stage read the
constraints, no stage checked the macros, and the scan chains were never
stitched, so every scan input still held its own flop. Three changes followed.
Every stage's database is now checked in functional and shift mode for names
that match nothing and for a dirty ``check_setup``, for illegal macros and for
supply pins off their nets. The placement stage stitches eight chains by
location after a rough placement and then places again with timing and
congestion. Ports are buffered before ``repair_design``.

Moving ``global_connect`` into the floorplan made ``scan_replace`` crash in
``dft::utils::ReplaceCell``. The scan stage now takes the flops off the supplies
before the replacement and connects them again after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Scripts as written
     - After the changes
   * - Scan chains
     - none (SCD on own Q)
     - 8, one lockup latch
   * - WNS, slow corner (ns)
     - +0.237
     - +0.072
   * - TNS (ns)
     - 0.000
     - 0.000
   * - Worst hold slack (ns)
     - -0.673
     - -0.693
   * - Design area (um2, utilization)
     - 1,462,565 (61%)
     - 1,469,358 (61%)
   * - Early sign-off ``sdc``
     - 22 of 24
     - 20 of 24

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Core, die
     - 1835.52 x 1311.66 um, 1898.88 x 1357.02 um
   * - Standard cells
     - 61,408 (7,814 scan flops, 6,030 buffers, 8,130 ties), 966,262 um2
   * - Chains
     - 0 to 6 with 1,025 or 1,026 flops, 7 (clk_conv) with 633, chain 4 ends
       with the 89 clk_axi flops behind ``scan_lockup_4_0``
   * - Global placement
     - density overflow 0.0994 at iteration 1246
   * - Trial global route
     - 0 overflow, 17.16% usage, 3,650,500 um
   * - ``check_placement``
     - clean
   * - ``make check-floorplan``
     - 13 passed, 0 failed

The placement log ends with::

    Design area 1469358 um^2 61% utilization.
    Placement at the slow corner: WNS 0.072 ns, TNS 0.000 ns, worst hold slack -0.693 ns
    Setup target at placement: -0.43 ns, met

The worst hold slack comes from the SRAMs' library hold time on their data
inputs, which has no clock tree to work against yet::

    0.940    0.990   library hold time
            -0.673   slack (VIOLATED)

Worst paths
-----------

The worst setup path, from the placement report::

    Startpoint: u_datapath.u_rx_image.step[3]$_DFF_PN0_
    Endpoint: u_datapath.u_rx_image.part_low[23]$_DFF_P_
         5    0.028    0.193    0.421    0.421 ^ u_datapath.u_rx_image.step[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         7    0.078    0.405    0.407    1.398 v place11444/X (sg13g2_buf_1)
         7    0.052    0.507    0.563    3.485 v _55089_/Y (sg13g2_nand2_1)
         1    0.004    0.038    0.195    8.007 v place9901/X (sg13g2_buf_2)
                                         8.079   data required time
                                         0.072   slack (MET)

Every path meets the setup target. The paths with the least margin are listed
here because the clock tree and routing will take some of it. Each is a
multiplexer in front of a multiplier stage in the same cycle, which only the
RTL can split. Depth counts cells, buffers included.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Depth
     - RTL module
   * - ``u_rx_image.step[3]``
     - ``u_rx_image.part_low[23]``
     - 0.072
     - 37
     - ``sic_rx_image``
   * - ``u_mac.slot_sample[1][18]``
     - ``u_mac.g_lane[4].u_lane.part_low[23]``
     - 0.400
     - 25
     - ``sic_mac_array``, ``sic_mac_lane``
   * - ``u_subtract.read_ptr``
     - ``u_subtract.out_data[12]``
     - 0.493
     - 29
     - ``sic_subtract``
   * - ``u_history.step[2]``
     - ``u_tx_image.sum[27]``
     - 0.580
     - 24
     - ``sic_history``, ``sic_tx_image``
   * - ``u_history.step[3]``
     - ``u_tx_image.part_low[22]``
     - 0.589
     - 31
     - ``sic_history``, ``sic_tx_image``

The worst SRAM read path runs from ``u_history.u_bank0.u_macro`` through three
cells to ``u_history.u_bank0.rdata[16]``, with 0.976 ns of slack. The macro's
clock-to-output takes most of the period at this corner.

Early sign-off
--------------

``signoff run signoff/sic.toml --early build/pnr/4_place.odb`` gave::

    PASS  constrained  19 of 19 items passed, 37 s
    PASS  exceptions   3 of 3 items passed, 37 s
    FAIL  sdc          20 of 24 items passed, 37 s
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns
            fail input_delay/shift: cv_rx_i[0], cv_rx_i[10], cv_rx_i[11] and 59 more: no [[timing.port]] gives input_ns
    SIGNOFF FAIL sic (not signed off): 3 passed; failed: sdc

None of these is a flow fault. The constraints give the scan ports a budget of
20% of their clock, and apply the converter and AXI budgets in shift mode too,
but the sign-off configuration gives input and output budgets only to
``cv_*``, ``s_axi_*`` and ``irq`` in functional mode. The scan items appeared
once the chains were stitched, because an input that drives nothing is not
judged. In a scratch copy of the configuration (not committed), entries of
``[[timing.port]]`` for the scan ports in both modes and for ``cv_*``,
``s_axi_*`` and ``irq`` in shift mode brought the early run to SIGNOFF PARTIAL.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - Stage, four threads
     - Seconds
   * - ``make synth``
     - 31
   * - ``make floorplan``, ``scan``, ``pdn`` (each with its two checks)
     - 10, 9, 11
   * - ``make place``
     - 192
   * - of which rough placement, stitching, timing-driven placement
     - 15, 1, 113
   * - of which ``repair_design``, legalization, reports
     - 12, 2, 37
   * - ``make check-floorplan``, both self-tests, early sign-off
     - 8, 68, 37

What was not checked
--------------------

Shift-mode timing was not reported, only its constraints checked. No clock
tree, hold repair or routing was run, so the hold figure and the trial
global route are estimates. The trial global route ran outside the flow on the
placed database, with no layer adjustment. The placement's own congestion
estimate stayed at 18.2% of tiles over capacity (``could not reach target``),
which the trial route does not confirm.
