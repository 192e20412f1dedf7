First synthesis and the choice of LANES
=======================================

``make synth`` at commit 4d7a372 wrote the first netlist in 33 s. The count per
unit, from ``build/synth/report.txt``, at LANES = 8:

.. code-block:: text

   unit                 module             cells   logic  flops buffers ties   area_um2 macros  macro_um2
   u_axi                sic_axi_slave        322     320     87       0    2     6557.2      0        0.0
   u_fifo_out           sic_cdc_fifo         357     356    150       0    1     9335.7      0        0.0
   u_fifo_rx            sic_cdc_fifo         754     753    286       0    1    18662.8      0        0.0
   u_fifo_tx            sic_cdc_fifo         679     678    254       0    1    16670.6      0        0.0
   u_datapath           sic_datapath       31812   31810   3129       0    2   421939.5      6   361396.3
   u_pairing            sic_pairing          209     208    108       0    1     6464.7      0        0.0
   u_regs               sic_regs            1616    1616    271       0    0    24586.1      0        0.0
   u_stats              sic_stats          11461   11459   3507       0    2   242727.7      2   141699.8
   total                                   47264   47249   7814       0   15   748279.6      8   503096.1

The smaller units (link, reset synchronizers, synchronizers, top) add 54
cells and are in the total.

The same script with LANES = 7 and 6 gave more cells, not fewer:

.. list-table::
   :header-rows: 1

   * - LANES
     - Taps
     - Datapath cells
     - Total cells
     - Cell area (um2)
   * - 8
     - 28
     - 31,812
     - 47,264
     - 748,280
   * - 7
     - 24
     - 38,882
     - 54,337
     - 797,574
   * - 6
     - 21
     - 34,537
     - 49,989
     - 748,569

At LANES = 6 and 7 the four products of a tap no longer fall in one coefficient word,
so the array needs a realignment stage between the coefficient banks and the
lanes, which costs more than the lanes save. LANES = 8 is therefore the value nearest 31,000 cells in the range
that a 16-bit coefficient allows, and the block is built with LANES = 8 and 28
taps. LANES of 9 and 10 were not synthesized, because they add lanes and need
narrower coefficients.

The count is 52% over the plan's 31,000. The largest excesses are the datapath
(31,812 against about 23,500 planned) and the statistics engine (11,461 against
7,500). Flip-flops are 7,814 cells and about half of the cell area. The
parallel-prefix adder map accounts for 6,328 cells: without it the same RTL gave
40,936 cells and 704,471 um2, 6% less area. The map stays because it shortens
the carry paths of the MAC lanes and the statistics accumulators. The count is
within the specification's ceiling of 62,000 cells.
