Register clock gating
=====================

Sign-off's power of release 1.1 on the workload run was 61.4 mW, of which
22.3 mW went to the 7,792 scan flip-flops. A flip-flop on the free clock with
quiet data costs about 5 uW here, and one behind a closed gate 0.66 uW, but
u_regs, the image stages and the history were clocked in every cycle although
they load on a write or once a frame of 14 cycles, and u_stats ran at
2.08 uW a flip-flop.

Change
------

Each register group that loads on a condition is clocked through
``sic_clock_gate`` on that condition (commits f20c88d and 930cc4a, table in the
design plan, section Clock gating). Every register keeps its own ``if``, under
an enable that equals its load condition or is wider, so it holds exactly as on
the free clock. Gates of registers with a reset also open while the reset is
asserted. Without that term run ``regs`` failed (``TX_IMG0`` read 0 in place of
0x4000), because the core reset is low from power-up, gives no edge, and
simulation applies it only on a clock edge that the closed gate never gave.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Behind a gate, before
     - After
     - Gates added
   * - u_regs
     - 271
     - 0
     - 263
     - 3
   * - u_tx_image
     - 219
     - 92
     - 171
     - 3
   * - u_rx_image
     - 235
     - 96
     - 177
     - 3
   * - u_history
     - 178
     - 0
     - 11
     - 1
   * - u_coef
     - 452
     - 0
     - 40
     - 1
   * - u_seq
     - 109
     - 0
     - 53
     - 2
   * - u_mac
     - 658
     - 74
     - 74
     - 0
   * - u_stats
     - 3,505
     - 2,475
     - 2,721
     - 7

Synthesis gives 41,873 cells and 705,692 um2 of standard cells, against 41,327
and 701,787 um2, with 59 clock gates in place of 39. On 930cc4a, ``signoff run
--only lock,design,bench,coverage,mutants`` passed, with 27 of 30 mutants and
18 of 20 in control caught (26 and 18 before: the draw moved, one new mutant on
``u_regs.cfg_bank`` is caught, and the pairing survivor fell out of the 30).
``gatesim``, ``equiv``, ``rtl``, ``structure`` and ``crossings`` passed on a
layout of that commit, and ``check-reset-x`` and ``check-scan`` passed.

Result
------

A layout of 930cc4a with release 1.1's clock tree script, run through the ECO
stage and finish, gave sign-off's ``power`` check 56.1 mW (typical, workload
run). ``make power-tables`` on that check's instances:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 rebuild (fcc22d3)
     - Gated (930cc4a)
   * - Scan flip-flops
     - 22.32 mW
     - 19.15 mW
   * - Clock tree buffers
     - 15.18 mW
     - 13.46 mW
   * - Total
     - 61.53 mW
     - 56.14 mW

Flip-flop power of u_stats fell from 7.29 to 6.39 mW, of u_rx_image from 0.87 to
0.59 mW and of u_regs from 1.34 to 0.07 mW. What is left loads in every cycle:
the u_mac lanes, the statistics multiplier and lane pipelines and the
coefficient word and capture registers of u_coef. Those are gated in a second
step on the cycles that read them (record Release 1.2). The history delay and
read queues (55 flip-flops) stay on the free clock, because they shift zeros in
every cycle and that clears their unreset content after power-up.

The full sign-off run of that layout was not made, only its ``power`` check and
the checks named above.
