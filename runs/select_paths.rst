Select paths before the multipliers
===================================

The placement at commit e3ffb90 met setup at the slow corner with +0.072 ns, and
300 ``clk_core`` endpoints were within 1.2 ns of failing. The clock tree and the
routed parasitics will take much of that, so the RTL was changed to take every
select out of the cycle of the multiplier or adder that it fed. The flow,
constraints and settings were not changed. After each change the bench
(``make test``, 12 runs), the lint of CI, ``make synth`` and ``make place`` at
four threads were run, and the worst paths were read from the placed database.

Cause
-----

The worst paths fell into six groups. Each is a select, or a register shared
across the lane area, in the same cycle as a multiplier or a wide adder.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Cause
   * - ``u_rx_image.step[3]``
     - ``u_rx_image.part_low[23]``
     - 0.072
     - Step-driven 4:1 select of coefficient and sample in front of the
       multiplier (the transmit stage has the same one)
   * - ``u_mac.slot_sample[1][18]``
     - ``u_mac.g_lane[4].u_lane.part_low[23]``
     - 0.400
     - One sample register and Booth recoder shared by two lanes far apart
   * - ``u_subtract.read_ptr``
     - ``u_subtract.out_data[12]``
     - 0.493
     - Read-pointer select over 90 bits before the subtraction
   * - ``u_coef.read_bank_d2``
     - ``u_mac.g_lane[7].u_lane.part_low[22]``
     - 0.519
     - Bank select of 128 multiplexers through a chain of six buffers
   * - ``u_history.step[2]``
     - ``u_tx_image.sum[27]``
     - 0.580
     - Accumulator clear decoded from a step register shared with the history
   * - ``u_history.u_bank0.u_macro``
     - ``u_history.u_bank0.rdata[16]``
     - 0.976
     - Load-enable multiplexer after 6.7 ns of macro clock-to-output

Fix
---

* The image stages shift their captured sample and matrix, so that each
  multiplier reads fixed register bits. The transmit stage decodes its sum steps
  a cycle ahead.
* The coefficient word of the active bank is registered in front of the lanes.
  Each lane registers the radix-4 Booth digits of its own sample, selected with
  a one-hot copy of the cycle that the sequencer decodes a cycle ahead.
* One accumulator for each component sums the partial products of every lane,
  and the sum of the last cycle is the estimate. The lane-sum cycle that this
  saves pays for the coefficient register, so the estimate still reaches the
  subtractor in S_f + 18 and the port latency is unchanged.
* The subtractor holds one estimate in a fixed register. The second entry of
  the old queue was never loaded in any bench run, and an assertion now states
  that a second estimate never arrives. A Verilator build with ``--assert`` ran
  all 12 runs without a failure.
* The SRAM wrappers capture the macro output in every cycle, because the macro
  holds its output between reads.

The frame schedule and the latency budget of the Design plan follow the new
cycles.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (e3ffb90)
     - After (d45d3c2)
   * - WNS, slow corner (ns)
     - +0.072
     - +1.051
   * - TNS (ns)
     - 0.000
     - 0.000
   * - Worst hold slack (ns)
     - -0.693
     - -0.690
   * - Endpoints within 1.2 ns, ``clk_core``
     - 300
     - 3
   * - Cells after synthesis (flops)
     - 47,264 (7,814)
     - 41,327 (7,791)
   * - Cells placed, area (um2)
     - 61,408, 966,262
     - 53,911, 907,492
   * - Design area (um2, utilization)
     - 1,469,358 (61%)
     - 1,410,588 (61%)
   * - Cycles per sample, latency (core cycles)
     - 14.00, 31.82
     - 14.00, 31.82
   * - Lines, branches covered
     - 99.8%, 99.4%
     - 99.8%, 99.6%
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

The placement log ends with::

    Design area 1410588 um^2 61% utilization.
    Placement at the slow corner: WNS 1.051 ns, TNS 0.000 ns, worst hold slack -0.690 ns

The paths with the least margin are now::

    1.051  u_mac.g_lane[2].u_lane.one[2]   -> u_mac.g_lane[2].u_lane.part_low[23]   21 cells
    1.183  u_mac.m2_first                  -> u_subtract.head[*]
    1.193  u_mac.m2_first                  -> u_mac.acc_q[*]
    1.261  u_history.u_bank0.u_macro       -> u_history.u_bank0.rdata[*]

The intermediate placements show how much a single figure can move. Between
two runs the WNS changed by up to 0.4 ns on paths that the RTL had not touched,
and one run gained 5,000 cells with no logic added, because ABC mapped the lane
multipliers for delay once the image-stage selects were gone.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Cells
     - WNS (ns)
     - Worst path
   * - dadf09c
     - Image stages, subtractor queue, bank select per lane, lane sample registers
     - 52,288
     - +0.821
     - History SRAM read
   * - cc4631f
     - SRAM capture without enable
     - 52,439
     - +0.728
     - Bank select into a lane multiplier
   * - be6636a
     - Coefficient register, lanes summed in the accumulator
     - 47,989
     - +0.654
     - Lane sample into a multiplier
   * - 3b40d84
     - Booth digits registered
     - 44,069
     - +0.888
     - Booth digit into a multiplier
   * - 705c20b
     - One estimate in the subtractor
     - 43,592
     - +0.485
     - ``sel_cycle`` decode into the Booth digits
   * - d45d3c2
     - One-hot window select
     - 41,327
     - +1.051
     - Booth digit into a multiplier

``signoff run signoff/sic.toml --only bench,goals,coverage,mutants`` at d45d3c2
gave::

    PASS  bench        17 of 17 items passed, 17 s
    PASS  coverage     3 of 3 items passed, 18 s
    PASS  mutants      2 of 2 items passed, 85 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_cycles_per_sample=14 bench_latency_cycles=31.82

``make check-floorplan`` passed 13 of 13, and the early sign-off on the placed
database passed ``lock``, ``constrained``, ``exceptions`` and ``sdc``.

What was not checked
--------------------

No clock tree, hold repair or routing was run, so the margin has not yet been
measured against skew and routed parasitics. The floorplan is sized from the
synthesized area, so the core is now 1800.96 x 1285.20 um instead of the
1835.52 x 1311.66 um in the Design plan. LANES other than 8 was linted but not
simulated. The accumulator clear (``m2_first``, 74 loads) is the next select
in front of an adder tree.
