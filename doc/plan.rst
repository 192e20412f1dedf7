Design plan
===========

The ``sic`` block is hardened once as a flat macro on IHP SG13G2 and signed off
alone. Two copies sit on the repeater chip, one per direction. The core runs one
frame of 14 cycles for each complex sample, so it has 8.21 MS/s of capacity
against the 7.68 MS/s line rate. A frame is started by a transmit sample, and the
receive sample of the same pair joins it at the subtractor. What is seen at the
ports and registers is in the Interface specification. This document describes
how the block is built.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Module
     - Clock
     - Function
   * - ``sic``
     - all
     - Top level. Reset synchronizers, scan ports, unit wiring.
   * - ``sic_pairing``
     - conv
     - Input registers, pairing state, error detection and the converter
       half of the flush handshake.
   * - ``sic_cdc_fifo`` (3)
     - conv, core
     - Gray-pointer asynchronous FIFO with register storage in the write
       domain. Transmit and receive in (depth 8), cancelled out (depth 4).
   * - ``sic_link``
     - core
     - Core half of the flush handshake, restart level and error events.
   * - ``sic_datapath``
     - core
     - Frame sequencer and the sample path: ``sic_frame_seq``,
       ``sic_tx_image``, ``sic_history``, ``sic_tap_window`` (4 and one
       shadow), ``sic_mac_array`` with ``sic_mac_lane`` (LANES),
       ``sic_coef_bank``, ``sic_rx_image``, ``sic_subtract``.
   * - ``sic_stats``
     - core
     - Mixers, integrate and dump, lag lines, product sequencer and the two
       256x48 accumulators.
   * - ``sic_axi_slave``
     - axi
     - AXI4-Lite protocol, request handshake to the core, ``irq`` register.
   * - ``sic_regs``
     - core
     - Register file, swap and pending-delay rules, bus routing to the
       coefficient bank and the statistics readback.
   * - Wrappers
     -
     - ``sic_sram_512x32``, ``sic_sram_64x64``, ``sic_sram_256x48``,
       ``sic_clock_gate``, ``sic_sync``, ``sic_reset_sync``. Every SRAM, clock
       gate and synchronizer is instantiated only through these. Each SRAM
       wrapper captures the macro output in a register next to its pins, so
       read data appear two cycles after the address is registered. The
       capture register loads in every cycle, because the macro holds its
       output between reads.

Frame schedule
--------------

Frame f starts in cycle S_f, when its transmit sample is popped from the
transmit FIFO. The next frame can start at S_f + 14, so the multiply cycles of
one frame overlap the pipeline tail of the previous one.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Cycle
     - Action
   * - S_f
     - Pop x[n]. Issue the history reads of the four clusters and the shadow
       window, one a cycle over the two banks.
   * - S_f + 1 to S_f + 5
     - Transmit-image stage: two multiplier stages, the sum and saturation.
       u[n] is ready by S_f + 5 and is written to the history.
   * - S_f to S_f + 13
     - Coefficient reads: word c of the active bank is read in cycle S_f + c.
   * - S_f + 2
     - The windows shift, after the last sample select of the previous frame.
   * - S_f + 3 to S_f + 16
     - Sample selects. In cycle S_f + 3 + c each lane takes its window sample
       for multiply cycle c and registers its radix-4 Booth digits.
   * - S_f + 4 to S_f + 17
     - Multiply cycles c = 0 to 13. In cycle c lane l forms product
       p = c * LANES + l (see the tap order). The window heads (j = 0) are
       used only in the last cycles, by which time the history reads and u[n]
       are ready.
   * - S_f + 5 to S_f + 18
     - Accumulate cycles. One adder tree for each component sums the partial
       products of every lane into its accumulator. The sum formed in
       S_f + 18 is the estimate.
   * - after S_f + 18
     - The estimate waits for the receive sample, the receive-image result is
       subtracted and the output is written to the output FIFO.

Coefficient words are read four cycles ahead of their multiply cycle, because the
SRAM read data are registered next to the macro and the word of the active bank
is registered again in front of the lanes. The schedule above is the planned
one; the RTL may shift a step by a cycle where the latency budget allows.
Multipliers are pipelined over two stages, and no cycle holds more than one
multiplier stage or one adder wider than 24 bits after a multiplier.

Latency budget
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the path (transmit port to cancelled-output port)
     - Core cycles, worst
   * - Input register, transmit FIFO write, Gray pointer synchronizer, read
     - 5
   * - Wait for the previous frame's last multiply cycle
     - 2
   * - Multiply cycles of the frame
     - 14
   * - Coefficient and sample registers, multiplier and accumulator pipeline
     - 5
   * - Subtraction and saturation
     - 3
   * - Output FIFO write, synchronizer with one late resolution, output register
     - 9
   * - Total against the bound of 42
     - 38

Internal interfaces
-------------------

Every signal below is in the core domain unless stated, and active high unless
its name ends in ``_n``. The core reset ``rst_n`` is the synchronized reset; it
is asserted and released on ``clk_core``. ``link_down`` is high while the core
must hold its side of the streams: the core discards every frame in flight and
restarts while it is high, and the input FIFOs are empty when it falls.

sic_datapath
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - Core clock, core reset, scan enable (for clock gates).
   * - ``link_down``
     - in
     - Restart level (see above).
   * - ``tx_avail``, ``tx_data[27:0]``
     - in
     - Head of the transmit FIFO, {x_i, x_q}. First-word fall-through: data
       are valid while ``tx_avail`` is high.
   * - ``tx_pop``
     - out
     - Consumes the head. The next head is valid one cycle later.
   * - ``rx_avail``, ``rx_data[31:0]``, ``rx_pop``
     - in, in, out
     - Receive FIFO, {r_i, r_q}, as above.
   * - ``out_ready``, ``out_push``, ``out_data[31:0]``
     - in, out, out
     - Output FIFO, {e_i, e_q}. ``out_ready`` is high when the FIFO has room.
   * - ``cfg_en``
     - in
     - CTRL.EN.
   * - ``cfg_tx_img[63:0]``, ``cfg_rx_img[63:0]``
     - in
     - {A22, A21, A12, A11} and {B22, B21, B12, B11}.
   * - ``cfg_delay[39:0]``
     - in
     - Delays in force, cluster c at bits [10c+9 : 10c].
   * - ``cfg_bank``
     - in
     - Active bank (0 = A). The shadow bank is the other.
   * - ``swap_pending``, ``pend_valid``, ``pend_cluster[1:0]``, ``pend_delay[9:0]``
     - in
     - Swap state and pending delay, from ``sic_regs``.
   * - ``swap_req``
     - in
     - One-cycle pulse when a swap request is accepted (starts the count to
       frame r).
   * - ``cfg_subband[4:0]``, ``cfg_blklen[11:0]``, ``cfg_lagbase[4:0]``
     - in
     - Shadow values. The sequencer applies them at each block start.
   * - ``swap_done``
     - out
     - One-cycle pulse in the cycle of the swap frame start. In the following
       cycle ``sic_regs`` flips ``cfg_bank``, moves the pending delay into
       ``cfg_delay`` and clears ``swap_pending`` and ``pend_valid``. The
       datapath uses the new bank and delay from the swap frame itself.
   * - ``cf_req``, ``cf_write``, ``cf_addr[7:0]``, ``cf_wdata[31:0]``, ``cf_wstrb[3:0]``
     - in
     - Shadow bank access from the bus: ``cf_addr`` = {w[5:0], s[1:0]}. The
       request is held until ``cf_ack``.
   * - ``cf_ack``, ``cf_rdata[31:0]``
     - out
     - One-cycle pulse that ends the access, with read data in that cycle.
   * - ``smp_valid``
     - out
     - One-cycle pulse for each output sample, in the cycle it is pushed to the
       output FIFO.
   * - ``smp_u[31:0]``, ``smp_e[31:0]``
     - out
     - {u_i, u_q} and {e_i, e_q} of that frame.
   * - ``smp_dec_last``, ``smp_blk_first``, ``smp_blk_last``
     - out
     - The sample is the last of its decimated sample (n mod 32 = 31), the
       first of a block, the last of a block.
   * - ``smp_subband[4:0]``, ``smp_lagbase[4:0]``
     - out
     - The values in force for the block of this sample.

sic_stats
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``, ``link_down``
     - in
     - As for the datapath.
   * - ``smp_*``
     - in
     - The sample stream from the datapath.
   * - ``smp_ready``
     - out
     - The mixer can take a sample at the next edge but one (release 1.6).
   * - ``release``
     - in
     - One-cycle pulse: frees the readback half.
   * - ``rb_req``, ``rb_index[7:0]``
     - in
     - Readback request, held until ``rb_ack``. Index 0 to 127 is the cross
       set, 128 to 255 the ref set.
   * - ``rb_ack``, ``rb_data[47:0]``
     - out
     - One-cycle pulse with the word.
   * - ``blk_done``, ``blk_overrun``
     - out
     - One-cycle pulses at a kept and at a discarded block end, in the cycle
       before the edge that sets ``HELD`` and BLKINFO (release 1.6).
   * - ``held``
     - out
     - The readback half is held.
   * - ``info_subband[4:0]``, ``info_lagbase[4:0]``, ``info_count[15:0]``
     - out
     - BLKINFO of the readback half.

sic_regs and sic_axi_slave
~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI slave takes a transaction only on its address handshake (and, for a
write, its data handshake in the same cycle), and passes it to the core by a
four-phase handshake. The AXI side raises ``req`` with the transaction held stable, the
core raises ``ack`` with the response, the AXI side drops ``req``, and the core
drops ``ack``. The AXI side starts a new request only while ``ack`` is low.
Both sides are synchronous, so these are ordinary timed paths. A core register
launched on any core edge is captured at the next AXI edge, so every level that
the core sends to the AXI side is held for at least two core cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port of ``sic_regs``
     - Dir
     - Function
   * - ``req``, ``req_write``, ``req_addr[11:2]``, ``req_wdata[31:0]``, ``req_wstrb[3:0]``
     - in
     - From the AXI side.
   * - ``ack``, ``ack_err``, ``ack_rdata[31:0]``
     - out
     - To the AXI side.
   * - ``cfg_*``, ``swap_pending``, ``pend_*``, ``swap_req``
     - out
     - To the datapath.
   * - ``swap_done``
     - in
     - From the datapath.
   * - ``cf_*``
     - out/in
     - Shadow bank access.
   * - ``release``, ``rb_req``, ``rb_index``
     - out
     - To the statistics engine.
   * - ``rb_ack``, ``rb_data``, ``blk_done``, ``blk_overrun``, ``held``, ``info_*``
     - in
     - From the statistics engine.
   * - ``evt_pair_err``, ``evt_overflow``
     - in
     - One-cycle pulses from ``sic_link``.
   * - ``irq_core``
     - out
     - OR of enabled status bits, registered.

The AXI slave also takes ``core_in_reset`` (the core's internal reset, a core
register) and ``irq_core``. While ``core_in_reset`` is high it answers an
outstanding request with SLVERR and keeps its READY outputs low.

Flush handshake
~~~~~~~~~~~~~~~

``flush_req`` is a converter register and ``flush_ack`` a core register. Each
crosses through a ``sic_sync``.

1. A pairing error or an overflow, a converter reset, or a core reset seen by
   the converter side sets ``flush_req`` (its reset value is 1). The converter
   side holds its FIFO write pointers at zero and drops every valid.
2. The core sees ``flush_req``: ``link_down`` rises, the datapath and the
   statistics engine restart, the FIFO read pointers are held at zero, and the
   error cause (held stable in converter registers) gives ``evt_pair_err`` or
   ``evt_overflow``. The core then sets ``flush_ack``.
3. The converter side sees ``flush_ack`` and clears ``flush_req``.
4. The core sees ``flush_req`` low, clears ``flush_ack`` and ``link_down``.
5. The converter side sees ``flush_ack`` low and returns to Idle.

A converter reset resets the core side of all three FIFOs through a synchronized
copy, and a core reset resets their converter side the same way. The output FIFO
is not emptied by a flush.

Each domain resets its side of the FIFOs two of its own cycles after its copy
of the other domain's reset (``conv_up_core`` in the core, ``core_up_conv`` in
the converter domain) falls. Until then that side ignores the other side's
pointer and makes no clear: the reader sees nothing to read and the writer sees
room. An entry written then is discarded by the writer's reset. A side that
enters reset therefore changes its pointers at least one cycle of its own
clock after the net that the other domain's copy samples, and the crossing
bound (one core period) keeps that copy's route shorter, so the copy falls no
later than any changed pointer arrives (release 1.6).

Floorplan
---------

The outline is a rectangle of 1.4:1 with its long side east-west, sized for 52%
utilization of the core by the synthesized standard-cell area plus the SRAM
area. The synthesis of the frozen RTL gives 701,800 um2 of cells and 503,100
um2 of SRAMs, so the core is 2,314,600 um2:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - Core
     - 1,800.96
     - 1,285.20
   * - Die, with the supply rings
     - 1,864.32
     - 1,330.56
   * - RM_IHPSG13_1P_256x48 (S0, S1)
     - 596.48
     - 118.78
   * - RM_IHPSG13_1P_512x32 (H0, H1)
     - 416.64
     - 191.34
   * - RM_IHPSG13_1P_64x64 (C0 to C3)
     - 784.48
     - 64.36

The floorplan follows the data flow. The coefficient SRAMs are stacked at the
east edge, because the MAC lanes are the widest consumers of SRAM data: C0 and
C2 face lanes 0 to 3 from above and below, and C1 and C3 face lanes 4 to 7. The
converter FIFOs, the receive-image stage and the subtractor sit in the middle
band between the two lane groups, next to the converter pins on the east edge.
The statistics SRAMs (S0 above S1) and the history SRAMs (H0 above H1) are
stacked at the west edge. Each pair faces its own band of logic, and the pinless
edges of S1 and H0 face each other. The AXI4-Lite port and ``irq`` enter on the
north edge between S0 and C1, and the scan ports on the south edge.

.. code-block:: text

               north: AXI4-Lite, irq
   +-----------------------------------------------------------+
   | S0 256x48  (pins south)            |  C1 64x64 (pins S)   |
   |   statistics engine, AXI slave,    |  MAC lanes 4-7       |
   |   registers                        |  C3 64x64 (pins N)   |
   | S1 256x48  (pins north)            |  FIFOs, rx image,    | east: converter
   |                                    |  subtractor          | streams, clk_conv
   | H0 512x32  (pins south)            |  C0 64x64 (pins S)   |
   |   tap windows, tx image, sequencer |  MAC lanes 0-3       |
   | H1 512x32  (pins north)            |  C2 64x64 (pins N)   |
   |  clock band along the south edge --------------------->  |
   +-----------------------------------------------------------+
   southwest corner: clk_core, clk_axi, rst_core_n     south: scan

Every SRAM has its pins on its south edge. No SRAM is rotated, and an SRAM
whose logic lies to its north is mirrored about the x axis (MX). Every SRAM keeps a halo of 30 um, and every channel
between two SRAMs is at least 40 um wide. A band of rows along the south edge
is kept free of SRAMs for the clock trunk and the scan ports. East of the
trunk's turn, under C2, those rows are blocked for placement: C2's pins face
north, so a cell there reaches its lane only round one end of the strip. The floorplan
stage fails if a channel is narrower than 40 um or if a macro is rotated, off
the grid, overlapping or outside the core.

Clocks
------

``clk_core`` and ``clk_axi`` enter at the southwest corner. The core tree is
built by script in three parts:

* A trunk runs east from the port in the south band and turns north up the
  middle of the core, where it splits into an H-tree of equal quadrants.
* Every clock gate whose registers spread over several quadrants gets a copy
  in each quadrant that holds enough of them.
* Each tap and each gate output drives a leaf tree of clusters of at most eight
  sinks, the fanout limit of the kit's Liberty. The stock tree builder builds
  these trees with a buffer every 100 um. Where its root still drives more
  than eight clusters, the loads are halved by position until each part
  holds eight or fewer, and each part gets a buffer of its own.
* The tree builder gives every leaf buffer its strongest cell. A leaf group
  that arrives early against the target instead takes ``sg13g2_buf_4`` above
  its sink drivers and ``sg13g2_buf_2`` at them, and steps back up to
  ``sg13g2_buf_8`` only while it arrives late or a load sees more than
  0.18 ns of slew at the slow corner. The smaller cells take the place of
  delay buffers, so the target and the insertion delay do not move.
* The tree builder clusters registers by distance and places leaf buffers
  along its own tree, so now and then a leaf net crosses an SRAM strip. Where
  loads on the far side of an SRAM from their driver would make the net run
  round the SRAM's end and back for more than 100 um, they get a copy of the
  driver on the same input net. A driver on the far side of an SRAM from all
  its loads moves to their centre.
* Placement estimates miss the detours that global route takes round an SRAM
  or a crowded region. The global route stage therefore first routes the tree
  stage's database, and a tree buffer whose loads see more than 0.20 ns at the
  slow corner on that route takes the next stronger cell that brings them
  within it. This repeats for up to three routes, and once more after the
  repairs at global route, since the repairs can send a leaf net round a
  crowded channel. Every new, moved or resized cell takes the nearest sites
  where its pins keep their Metal4 columns.

Clock wire above the leaf level runs on Metal4 and Metal5 only, with a
double-width rule. A pin reaches Metal4 by a straight via stack only where a
Metal4 track over its Metal1 is clear of the reserved-track obstructions, and
the pins of the small tree cells are narrow. The clock tree stage therefore
moves every cell on these nets to the nearest sites where each of its pins on
them lies under a free Metal4 track, and locks it there. A double-width wire
fits only on the tracks midway between two reserved ones, so a cell on a
double-width net takes such columns where it can; a delay buffer there has no
sites that give both its pins one, and takes default-width columns. The
detailed route stage routes these nets first and alone, on Metal4 and Metal5,
and holds their wire while the other nets route. A net that this pass leaves
with a violation routes again alone, on the same layers, at the default
width: the router can take a pin's access point one track beside the
midway one, where a double-width wire breaks the spacing to a reserved track.
Only a net that this also leaves with a violation routes with the other
nets, and the conformance report counts what it puts below Metal4. Each clock port lies on the Metal5
track midway between two reserved ones, and its pin reaches past such a
Metal4 track, so that its double-width wire can leave by either layer. Early leaf trees are delayed at their root to the latest
one. SRAM clocks may lead the registers by up to the SRAM read margin, because
the SRAM read paths are the longest in the block. The AXI tree runs beside the
core trunk and is balanced to the core tree at the AXI registers, because paths
between ``clk_core`` and ``clk_axi`` are timed as synchronous. The converter
tree has its own root at the east edge. The budget at the slow corner is 2.7 ns
of insertion delay from the ``clk_core`` port and 0.6 ns of skew over every
core register and SRAM clock pin. It is spent by level as follows. The
estimates are the clock tree stage's, on placement, and the last column is the
project's clock tree check on the extracted slow corner, both from the
release 1.2 run (7c4ab24):

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - Estimated
     - Extracted
   * - Trunk, port to the centre of the core
     - 0.70 ns
     - 0.62 ns
     -
   * - Spine and tap buffers
     - 0.60 ns
     - 0.42 to 0.58 ns
     -
   * - Leaf trees, with delay buffers to the latest
     - 1.40 ns
     - 1.18 to 1.34 ns
     -
   * - Total insertion delay
     - 2.70 ns
     - 2.38 ns
     - 2.29 ns
   * - Skew over core registers and SRAM clocks
     - 0.60 ns
     - 0.36 ns
     - 0.46 ns

In closure run 2 (eb1e2fd), with tree cells moved to free Metal4 columns,
the stage estimated 2.37 ns of insertion delay and 0.30 ns of skew, and the
clock tree check read 2.35 ns and 0.44 ns on the extracted slow corner. A delay chain
that balances an SRAM is placed at the SRAM's clock pin, so that a tree buffer
and not a delay buffer drives the wire to the SRAM edge.

In the release 1.2 run (7c4ab24), with the buffers of early leaf groups sized
and the SRAM clocks leading by 0.2 ns, the stage estimated 0.62 ns for the
trunk, tap outputs at 1.05 to 1.20 ns, 2.38 ns of insertion delay and
0.36 ns of skew. Of 150 early ``clk_core`` groups, 121 took ``sg13g2_buf_4``
above their sink drivers and ``sg13g2_buf_2`` at them, 2 ``sg13g2_buf_8``
and ``sg13g2_buf_2``, and 27 ``sg13g2_buf_8`` and ``sg13g2_buf_4``; one
``clk_axi`` group took the smallest step. The first global route then sized up
two leaf drivers on lanes 2 and 3 of the multiplier, and the worst register
clock pin saw 0.127 ns of slew at the typical corner.

The scan enable and enable pins of every gate copy share the original gate's
nets, so these nets are buffered again once the copies exist.

Clock gating
~~~~~~~~~~~~

A register group that does not load in every cycle is clocked through a
``sic_clock_gate`` whose enable is its load condition, or a wider condition
under which the registers keep their own enable, so each register holds
exactly as it would on the free clock. ``scan_en`` opens every gate. A gate
serves eight flip-flops or more. Registers that load in every cycle, such as
the multiplier and lane pipelines, stay on the free clock.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Unit
     - Registers
     - Enable
   * - ``sic_regs``
     - Configuration registers
     - Committed write
   * - ``sic_regs``
     - Swap state, pending delay and delays
     - Swap or delay write
   * - ``sic_regs``
     - Access sequencer and read data
     - Request or access in progress
   * - ``sic_tx_image``, ``sic_rx_image``
     - Sample and matrix
     - Capture and the three shifts
   * - ``sic_tx_image``, ``sic_rx_image``
     - Sum
     - Its four steps
   * - ``sic_tx_image``, ``sic_rx_image``
     - In-phase result
     - Step 4
   * - ``sic_tx_image``, ``sic_rx_image``
     - Output word
     - Step 6
   * - ``sic_history``
     - Sample count
     - Step 6 or ``link_down``
   * - ``sic_tap_window``
     - Body
     - Window shift
   * - ``sic_tap_window``
     - Head
     - Head load
   * - ``sic_mac_array``
     - Accumulators
     - Accumulate cycle
   * - ``sic_coef_bank``
     - Bus write data and mask
     - Bus access start
   * - ``sic_frame_seq``
     - Frame tags
     - Tag step
   * - ``sic_frame_seq``
     - Decimation and block counters
     - Tag step or ``link_down``
   * - ``sic_subtract``
     - Estimate
     - Estimate valid
   * - ``sic_subtract``
     - Output register
     - Subtraction
   * - ``sic_stats``
     - Sample tracking
     - Sample or ``link_down``
   * - ``sic_stats``
     - Block state of a burst
     - Dump
   * - ``sic_stats``
     - Block end state, block count and ``BLKINFO``
     - Block end, release or reset
   * - ``sic_stats_mixer``
     - Sample
     - Sample
   * - ``sic_stats_mixer``
     - Held product
     - First product of a pair
   * - ``sic_stats_mixer``
     - Integrators
     - Integrate step
   * - ``sic_stats_mixer``
     - Decimated values
     - Integrate step of the last sample
   * - ``sic_stats_lines``
     - Lag lines
     - Shift or rotation
   * - ``sic_stats_cross_lane``, ``sic_stats_ref_lane``
     - Split-addition registers
     - Their valid stage
   * - ``sic_cdc_fifo``
     - Each entry
     - Its write

The gate of a group with an asynchronous reset is also open while the reset is
asserted. The core reset is low from power-up and has no falling edge, so
simulation applies it to these registers only on a clock edge, whereas the
cell's reset pin needs none.

Power grid
----------

TopMetal2 straps run east-west and TopMetal1 straps north-south over the whole
core, with a ring on both, and the supply pins are the TopMetal2 straps. The
Metal1 rails are joined to TopMetal1 by via stacks placed between the reserved
Metal4 tracks. The rail pitch of 3.78 um is nine Metal5 pitches, so the rails
lie 0, 0.42, 0.84 and 1.26 um from a reserved Metal5 track in turn, and the
Metal5 pad under a TopVia1 is clear of the reserved track only at some of these
offsets. Each stack therefore steps on Metal2 by 0, 0.42 or 0.84 um as its
rail's phase requires. The grid stage checks that every rail reaches TopMetal1
and that no power shape lies on a reserved track. Each SRAM gets Metal5 stripes
between the reserved tracks across its Metal4 supply pins (VDD!, VDDARRAY!,
VSS!), joined to TopMetal1. The drop limit is 3% on each rail.

Manufacturability rules
-----------------------

A rules stage reads the installed kit and writes restrictions that only add to
the kit's own:

* Padding of one site on each side for 4:1 muxes (``sg13g2_mux4_1``), full
  adders (the kit has none) and every cell with six or more signal pins, which
  includes every scan flip-flop. Fill cells do not count as a neighbour.
* Routing obstructions on every fourth Metal4 track (x pitch 0.48 um) and every
  fourth Metal5 track (y pitch 0.42 um), counted from the die origin, wide
  enough that no shape of the block comes within spacing of the track.
* The clock layer rule above.

The conformance report counts unpadded listed cells, clock wire below Metal4 on
nets above the leaf level, and block wire on reserved tracks, on the routed
database. All three must be zero. A clock net is above the leaf level if it
drives at least one clock buffer, inverter or clock gate, even when it also
drives registers, latches or SRAMs. Antenna diodes and fill cells are not
counted as loads.

The kit's cells have their pins on Metal1, so a clock net reaches each pin
through a stack of Via1, Via2 and Via3, and the kit's minimum area of
0.144 um2 on Metal2 and Metal3 makes every landing of that stack at least
0.72 um long at the minimum width of 0.2 um. Clock wire below Metal4 is
therefore exempt in two cases:

* A segment that lies wholly within the placement outline of a cell that the
  net connects to.
* A segment whose drawn rectangle is at most 0.72 um long and lies wholly
  within 0.72 um, in x and in y, of the centre of a Via1 inside such a cell.

Every other segment below Metal4 is counted, including short pieces at vias
that do not land on a cell pin. The report prints the exempt wire as a figure
of its own.

Release 1.3 change
------------------

Release 1.3 adds the limiting flag ``CLIP`` (STATUS[4]) and its enable
IRQ_EN[4], as the Interface specification states in section Limiting flag.
Release 1.2's routed database is the frozen base of the chip, so the change is
made as an ECO on that database. The RTL, constraints and stage scripts of
release 1.2 stay as they are, and make rebuilds its database from them. The RTL
change is a patch, ``eco/rtl.patch``, and the bench and model change a second
one, ``eco/bench.patch``. Make applies both to a copy of the sources in
``build/eco/src``.

Registers
~~~~~~~~~

The patch adds three flip-flops and changes the inputs of three others.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Register
     - Clock
     - Next state
   * - ``u_datapath.u_subtract.clip`` (new)
     - ``clk_core``
     - 1 when a sample is subtracted with EN = 1 and either difference lies
       outside -32768 to 32767, else 0
   * - ``u_regs.status[4]`` (new)
     - ``clk_core``
     - ``(status[4] & ~clear[4]) | clip``
   * - ``u_regs.irq_en[4]`` (new)
     - ``u_regs.config_clk``
     - ``req_wdata[4]`` on a committed write to IRQ_EN
   * - ``u_regs.irq_core``, ``u_regs.irq_settle``
     - ``clk_core``
     - ``irq_pending`` gains ``status[4] & irq_en[4]``
   * - ``u_regs.ack_rdata[4]``
     - ``u_regs.access_clk``
     - The read multiplexer returns ``status[4]`` for STATUS and
       ``irq_en[4]`` for IRQ_EN

The limit test repeats the two 23-bit subtractions instead of sharing those of
e[n], so the next state of ``out_data`` keeps its function and the ECO leaves
its cone alone. The event is registered in the subtractor, so the new path to
the register file starts and ends at flip-flops. All three new flip-flops are
reset by the core reset alone.

Edit list
~~~~~~~~~

``eco/cones.py`` compares the synthesized netlists of the base and of the
patched RTL. It simulates both on the same random words, with each register
output and input port as a source, and takes an endpoint as changed if its
function differs or if a new register lies in its fan-in. It then copies the
fan-in cone of each changed endpoint from the patched netlist. Where a net of
the routed base has the same function, proved over every value of its at most
22 sources, the copy connects to that net and stops. On the base of release
1.2 (run ``relB``) it finds 12 changed endpoints: the three pins (D, CLK,
RESET_B) of each new flip-flop, and the D pins of the three changed registers.
It adds 159 combinational cells and reuses 105 base nets.

The plan's count is therefore 162 cells (159 gates and 3 flip-flops). The
ECO's own goal allows twice that, 324, for the buffers, hold cells and diodes
that repair adds. Cells that the old cones no longer drive are removed.

Placement and clocks
~~~~~~~~~~~~~~~~~~~~

Every base cell stays where it is, and only new cells are legalized, into free
sites near the pins that they connect to. The figures below are read from the
rebuilt release 1.2 database.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Group
     - Near (um)
     - Leaf clock net it joins
   * - Limit test and ``clip``
     - subtractor, (1,410 to 1,440, 786 to 790)
     - a ``clk_core`` leaf of the subtractor's flip-flops, for example
       ``clknet_3_2_0_clk_core_tap_1_out_regs`` (7 loads)
   * - ``status[4]`` and its cone
     - STATUS, (1,168 to 1,198, 1,055 to 1,074)
     - ``clknet_5_8__leaf_clk_core_tap_4_out_regs`` (5 loads)
   * - ``irq_en[4]``
     - IRQ_EN, (1,170 to 1,177, 1,054 to 1,074)
     - ``clknet_4_7_0_u_regs.config_clk`` (3 loads)
   * - ``irq_core``, ``irq_settle`` cones
     - (1,033 to 1,048, 1,198 to 1,202)
     - unchanged
   * - ``ack_rdata[4]`` cone
     - (880, 1,104)
     - unchanged

As built, ``clip`` joined ``clknet_4_15__leaf_clk_core_tap_0_out_regs``,
``status[4]`` the net in the table, and ``irq_en[4]``
``clknet_3_0__leaf_u_regs.config_clk_split2``, the nearest nets with room
(record "Limiting flag ECO").

Liberty's fanout limit of 8 binds each leaf, so a new flip-flop joins the
nearest leaf net of its clock that has fewer than 8 loads and drives only
register or SRAM clock pins. The candidates are the clock nets of the base's
flip-flops whose clock has the same function, never those of clock gates. 1,566 of the 1,593
leaf nets that clock flip-flops have room. One more sink adds a few ps to that
leaf (estimate).

Each new flip-flop is the scan twin ``sg13g2_sdfrbpq_1``. It goes into the
chain of a nearby ``clk_core`` flip-flop, between that flip-flop and its
predecessor, so three chains become one longer each or one chain three longer.
A chain never starts or ends on a new flip-flop. Its scan enable comes from the
nearest scan enable buffer net with room.

Timing of the new path
~~~~~~~~~~~~~~~~~~~~~~

The only new path between units runs from ``clip`` near the subtractor to
``status[4]`` in the register file, about 240 um in x and 280 um in y. At the
slow corner 0.5 mm of Metal3 and Metal4 with one repeater, one OR level and
the flip-flop's setup take about 1 ns (estimate) of the 8.695 ns period. The
limit test itself is a 23-bit subtraction and a compare on the outputs of the
``head`` and ``y_data`` registers, the same depth as the existing e[n] path,
which has more than 0.4 ns of slack in release 1.2. Hold on the new
flip-flop-to-flip-flop paths rests on the tree's skew of 0.46 ns, so repair
may add hold cells there.

Frozen database
~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration, ``signoff/sic_clip.toml``, with the
limits of ``sic`` and a ``[frozen]`` table. Its start is release 1.2's
``build/pnr/final.odb`` as make rebuilds it. Placement, clock tree, pins, pin
order and outline are kept, and so are TopMetal1 and TopMetal2, which hold the
grid. The exceptions are the three new flip-flops on the tree and the cells that
the sweep removes from the replaced cones. On release 1.2, 32 cells lose every
live load once the three D pins are rewired. The ECO's report lists them by
name, and the configuration names them.

Spare cells
-----------

Release 1.4 adds spare cells to release 1.3's routed database, so that the
next fix can be made in the metal layers alone. It changes no function. A
metal-only fix can reconnect cells and wires, but cannot add, move or resize a
cell, add an antenna diode or change fill, so every cell that such a fix needs
must already lie near the logic that it repairs.

Fixes and cells
~~~~~~~~~~~~~~~

The set follows from the fixes that this block is likely to need after release.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Fix
     - Spare cells used
   * - Reset value or polarity of a register changed
     - two inverters around the flip-flop (``inv``)
   * - Status, interrupt or enable term masked or qualified
     - ``nand2``, ``nor2``, ``a21oi``, ``o21ai``, ``a22oi``, with an inverter
       where the polarity needs it
   * - Source selected
     - ``mux2``, or ``a22oi`` and an inverter
   * - Parity or sign term
     - ``xor2``, and an inverter for XNOR
   * - One more state bit
     - ``flop`` (scan flip-flop with reset), with its clock from a leaf net
       with room, its reset from a reset net of its domain, and its scan pins
       stitched into a chain
   * - Slew or timing repair on a rerouted net
     - ``buf2`` and ``buf4``
   * - Antenna on a rerouted net
     - ``diode``

Each cluster holds the cells below and their ties. Inputs are tied through the
cluster's own tie cells, never the functional tie nets, at most 8 loads to a
tie. The values fill one tie-high and three tie-low cells exactly. The
flip-flop's CLK, D, SCD and SCE are tied low and RESET_B high, so it is
neither clocked, in a chain, nor held in reset. Outputs and the diodes' pins
are left open.

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 14 36

   * - Kind
     - Cell
     - Count
     - Area (um2)
     - Inputs tied
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - 10.89
     - low
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
     - 14.52
     - high
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - 14.52
     - low
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 1
     - 9.07
     - low
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 1
     - 9.07
     - high
   * - ``a22oi``
     - ``sg13g2_a22oi_1``
     - 1
     - 10.89
     - low
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - 18.14
     - low
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - 14.52
     - low
   * - ``buf2``
     - ``sg13g2_buf_2``
     - 1
     - 9.07
     - low
   * - ``buf4``
     - ``sg13g2_buf_4``
     - 1
     - 14.52
     - low
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - 63.50
     - CLK, D, SCD, SCE low, RESET_B high
   * - ``diode``
     - ``sg13g2_antennanp``
     - 2
     - 10.89
     - open
   * - ``tiehi``, ``tielo``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1, 3
     - 29.03
     - 8 loads each

A cluster has 20 cells and 228.61 um2. The flip-flop has six signal
pins, so it keeps a free site on each side like every listed cell. The set
lives in ``eco/spare_set.tcl``. Cells are named by cluster, kind and index,
for example ``spare_c07_nand2_0``, and their tie nets ``spare_c07_low_0`` and
``spare_c07_high_0``. Every spare and tie net is marked dont_touch, so that
no repair uses them.

A fix that uses a spare clears its dont_touch first (the database refuses to
disconnect a pin of a dont_touch cell, ODB-0370), cuts its pins from the tie
net and joins them to the logic, in metal. A new state bit takes, besides its
clock, the nearest scan enable net below 8 loads (540 of the 1,287 scan
enable nets have room, and one has a sink within 86 um of every spare flip-flop) and
goes into the chain in front of a base flip-flop of its clock, as the release
1.3 ECO did. The scan check takes a flip-flop whose clock and scan pins are
tied and whose output is open as a spare, and fails any other flip-flop off
the chains.

Reach
~~~~~

A fix that puts a spare gate into a path adds the gate and a detour of up to
twice the distance from the flip-flop to the cluster. At the slow corner a
routed wire carries 0.197 fF/um (0.176 fF/um of the flow's wire model, scaled
by 1.12 as the extraction is), and a ``_1`` gate drives about 4.3 ns/pF
(``sg13g2_nand2_1`` rising, 23 to 65 fF). A reach of 180 um gives a detour of
360 um, 71 fF and 0.31 ns, and the gate adds 0.1 to 0.2 ns, so a fix at full
reach costs up to 0.51 ns, or 0.53 ns with the 5% OCV derate (estimate).

The slack of the groups' flip-flops is in the table below, read at the slow
corner on release 1.3's extracted parasitics with the constraints' 5% derate
(``make spare-plan``). In the tightest group, the register file, nine
endpoints in ten have 0.87 ns or more, so a fix at full reach leaves them at
least 0.34 ns. The tenth needs the spare close to the path or the ``buf4`` on
the detour.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - Flip-flops
     - Least slack (ns)
     - 10% below (ns)
     - Median (ns)
   * - Register file (``u_regs.``)
     - 273
     - 0.48
     - 0.87
     - 2.54
   * - Subtractor (``u_datapath.u_subtract.``)
     - 170
     - 0.84
     - 1.79
     - 6.65
   * - Pairing (``u_pairing.``)
     - 108
     - 6.62
     - 6.86
     - 7.29
   * - Frame sequencer (``u_datapath.u_seq.``)
     - 109
     - 1.90
     - 2.75
     - 4.80
   * - TX FIFO (``u_fifo_tx.``)
     - 254
     - 2.40
     - 10.32
     - 14.46
   * - RX FIFO (``u_fifo_rx.``)
     - 286
     - 2.90
     - 14.26
     - 14.58
   * - Output FIFO (``u_fifo_out.``)
     - 150
     - 3.44
     - 6.67
     - 6.95
   * - AXI slave (``u_axi.``)
     - 87
     - 4.60
     - 4.66
     - 6.64

A new state bit makes paths of its own rather than lengthening existing ones,
so its reach is set against the period. A spare flip-flop 300 um away adds up
to 600 um of wire to its D and Q paths together, 118 fF or 0.54 ns with the
derate (estimate), against the 8.695 ns period. The flip-flop reach is
therefore 300 um.

Placement
~~~~~~~~~

``eco/spare_plan.tcl`` places the clusters from the register density. Points
on a 10 um grid over the groups qualify where a 30 um window centred on them
has at least a cluster's area free. A greedy cover then takes the point that
reaches the most flip-flops not yet reached, within 165 um, until every
flip-flop of the groups is reached. That leaves 15 um of the 180 um reach for
the cells' spread around their point.

A padded flip-flop needs 37 free sites in a row, and the placement check also
rejects a cell under a supply via stack, whose Metal2 step crosses the rail
(blocked layers). Only 626 row gaps hold one, and none lies within 165 um of
the subtractor's ``smp_dec_last`` and ``head`` registers near the middle of
the block. Each cluster's flip-flop therefore takes the free place nearest its
point, which the plan finds by trial in the cluster order that the ECO uses.
The farthest flip-flop of the groups then lies 247 um from a spare
flip-flop. The ECO places every spare by the same search, widest first, and
stops if any flip-flop of the groups lies beyond the reach of a spare of any
kind. It writes ``eco/spare_plan.json``, which the ECO reads.

A spare flip-flop takes its clock from a leaf net that drives only flip-flop
clock pins and has fewer than 8 loads. The table counts such nets with a sink
within 180 um of the flip-flop's trial place, by clock. The AXI slave's
flip-flops, ``irq`` among them, are a group of their own, and clusters c01 and
c02 lie within reach of ``clk_axi`` leaves with room.

.. list-table::
   :header-rows: 1
   :widths: 8 15 10 11 30 12 14

   * - Cluster
     - Point (um)
     - Flip-flops
     - Farthest (um)
     - Groups
     - Flip-flop from point (um)
     - Leaves with room (core, axi, conv)
   * - c01
     - 842, 1,279
     - 71
     - 158
     - axi 71
     - 69
     - 65, 16, 0
   * - c02
     - 892, 1,219
     - 63
     - 165
     - axi 16, regs 47
     - 23
     - 69, 15, 0
   * - c03
     - 1,172, 1,139
     - 76
     - 163
     - regs 76
     - 61
     - 85, 0, 0
   * - c04
     - 1,702, 1,119
     - 69
     - 161
     - fifo rx 69
     - 22
     - 12, 0, 59
   * - c05
     - 812, 969
     - 5
     - 160
     - subtract 2, regs 3
     - 38
     - 118, 0, 0
   * - c06
     - 1,062, 1,059
     - 102
     - 163
     - subtract 18, regs 84
     - 116
     - 98, 0, 0
   * - c07
     - 1,202, 1,059
     - 109
     - 163
     - frame seq 42, subtract 4, regs 63
     - 95
     - 90, 0, 0
   * - c08
     - 1,312, 939
     - 31
     - 162
     - frame seq 25, subtract 3, pairing 3
     - 76
     - 76, 0, 3
   * - c09
     - 1,582, 929
     - 70
     - 163
     - fifo rx 52, fifo tx 6, pairing 12
     - 16
     - 19, 0, 34
   * - c10
     - 1,732, 1,019
     - 195
     - 165
     - fifo rx 165, pairing 30
     - 65
     - 12, 0, 73
   * - c11
     - 1,012, 729
     - 4
     - 160
     - frame seq 2, subtract 2
     - 74
     - 94, 0, 0
   * - c12
     - 742, 569
     - 36
     - 162
     - frame seq 32, subtract 4
     - 37
     - 85, 0, 0
   * - c13
     - 922, 609
     - 46
     - 161
     - frame seq 6, subtract 40
     - 96
     - 64, 0, 0
   * - c14
     - 1,282, 619
     - 16
     - 158
     - subtract 16
     - 29
     - 31, 0, 0
   * - c15
     - 1,472, 689
     - 51
     - 154
     - subtract 13, fifo out 16, fifo tx 22
     - 27
     - 48, 0, 24
   * - c16
     - 1,512, 669
     - 107
     - 163
     - subtract 16, fifo out 36, fifo tx 55
     - 23
     - 50, 0, 28
   * - c17
     - 1,682, 699
     - 175
     - 162
     - subtract 4, fifo out 62, fifo tx 106, pairing 3
     - 30
     - 42, 0, 42
   * - c18
     - 1,752, 689
     - 161
     - 164
     - fifo out 36, fifo tx 65, pairing 60
     - 5
     - 32, 0, 43
   * - c19
     - 602, 499
     - 22
     - 156
     - frame seq 1, subtract 21
     - 14
     - 110, 0, 0
   * - c20
     - 1,182, 449
     - 13
     - 162
     - frame seq 1, subtract 12
     - 70
     - 46, 0, 0
   * - c21
     - 1,632, 429
     - 15
     - 161
     - subtract 15
     - 71
     - 38, 0, 0

Budget
~~~~~~

The 21 clusters hold 420 cells, of which 84 are ties, 21 flip-flops and 42 diodes,
and 4,801 um2. Release 1.3 has 943,780 um2, so the block would reach
948,581 um2 of the 950,000 um2 goal. Their leakage is 58 nW at the typical
corner, where power is measured, and tied inputs never switch, so power moves
by the rerouted wires alone (estimate under 0.001 mW, against a margin of
0.031 mW).

A larger set does not fit well. A reach of 165 um needs 25 clusters, 5,715
um2, which leaves 505 um2 under the goal for any repair, and one of 150 um
needs 30 clusters, 6,858 um2, which breaks it. A second flip-flop in each of
the 21 clusters adds 1,334 um2 and leaves 86 um2.

Sign-off counts no antenna diode among the cells added, so the ECO's goal for
cells added is the plan's count less its diodes, 378. The new nets are
short tie nets inside a cluster, so no repair should be needed. The ECO
reports every diode that antenna repair adds, with its net.

Frozen database
~~~~~~~~~~~~~~~

The spare ECO has its own sign-off configuration, ``signoff/sic_spare.toml``,
with the limits of ``sic``. Its start is release 1.3's ``build/eco/pnr/final.odb``
as make builds it. Placement, clock tree, pins, pin order and outline are
kept, and so are TopMetal1 and TopMetal2. The clock tree check counts every
added flip-flop, even one whose clock is tied, so the spare flip-flops are its
only exception. No base cell moves or goes. The release after this one is
planned as a metal-only fix on this database, with ``keep = ["base_layers"]``.

As built
~~~~~~~~

The spare ECO placed every spare at the place that the plan's trial gave, and
the placement check passed at once. The route of the tie nets rewired
neighbouring base nets, two of which then took an antenna diode, and power
rose by 0.003 mW, more than the estimate above, to 51.972 mW. The block has
948,592 um2 of standard cells. Sign-off counted 378 cells added, 0 removed and
0 moved (record Spare cells).

Metal-only fix
--------------

Release 1.5 changes one behaviour of release 1.4 in the metal layers alone: a
``RELEASE`` write with [0] = 1 also clears ``BLOCK_DONE`` (interface
specification, sections Blocks and Registers). No cell is added, removed, moved
or resized, and the fill stays as it is. The RTL change is
``eco/release_clear.patch``, applied on top of ``eco/rtl.patch``, which adds
the release pulse to the clear of STATUS[0].

Cone
~~~~

In release 1.4's routed netlist the next state of ``u_regs.status[0]`` is
built from two gates beside the flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Cell
     - Kind
     - Function
   * - ``_57702_``
     - ``sg13g2_o21ai_1``
     - ``_25094_ = ~(status[0] & ~clear)``, with ``clear`` the STATUS write
       of a 1 in bit 0
   * - ``_57703_``
     - ``sg13g2_nand2b_1``
     - ``D = blk_done | ~_25094_`` (A_N is ``blk_done``, B is ``_25094_``)

The release pulse is the register ``u_regs.rb_release`` (net ``rb_release``),
58 um from ``_57703_``. The patched synthesis builds the same function as
``D = ~(~(~clear & status[0] & ~rb_release) & ~blk_done)``. STATUS[0] is a plain
flip-flop with reset on a ``clk_core`` leaf net, with no enable and no clock
gate, so no gate enable needs the new term.

Spare and nets
~~~~~~~~~~~~~~

The fix takes ``_25094_ | rb_release`` into ``_57703_``'s B input. One spare
mux does it: with A0 = ``_25094_`` and S = A1 = ``rb_release``, its output is
``rb_release ? 1 : _25094_``. The flip-flop then takes
``blk_done | (status[0] & ~clear & ~rb_release)``, so a block end in the
release's cycle still sets the bit. The nearest spare mux is
``spare_c07_mux2_0`` of cluster c07, 37 um from ``_57703_``, 27 um from the
flip-flop and 95 um from ``u_regs.rb_release``. No spare flip-flop is used.

Two other forms were set aside. A mux in front of the flip-flop's D pin needs
``blk_done`` at one input, and that net runs on Metal5 between x = 1,052 and
1,152 um, which a reroute would change. An inverter and a nor2 need two spares
and five nets.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Net
     - Pins before
     - Pins after
   * - ``_25094_``
     - ``_57702_/Y``, ``_57703_/B``
     - ``_57702_/Y``, ``spare_c07_mux2_0/A0``
   * - ``rb_release``
     - the flip-flop's Q and 3 loads
     - the same and ``spare_c07_mux2_0/A1``, ``/S``
   * - ``spare_c07_low_1``
     - ``spare_c07_tielo_1`` and 8 spare inputs
     - ``spare_c07_tielo_1`` and 5 spare inputs (the a22oi's four, the a21oi's
       B1)
   * - ``metal_fix_release_hold`` (new)
     -
     - ``spare_c07_mux2_0/X``, ``_57703_/B``

Each of the four nets loses its wiring and is routed again, and no other net
changes. None of the three old nets has wiring on Metal5 or above, which the fix
script checks before it starts. The tie net keeps one driver and five loads,
and every input of the mux is driven, so no input floats.

Routing
~~~~~~~

The new wires use Metal1 to Metal4 only. Metal5, TopMetal1 and TopMetal2, with
Via4, TopVia1 and TopVia2 on them, stay as they are, so the masks that change
are at most Metal1 to Metal4 and Via1 to Via3. The incremental router also
reroutes neighbouring nets and clock trunks, so every other routed net is held
while the four route: its wire is copied into special shapes that the router
keeps and routes round, and the wire is put back as it was afterwards (the same
means that the route stage uses for the clock trunks). The reserved-track
obstructions stay in the database, so no new wire lands on a reserved track or
within spacing of one, and the clock trunks on Metal4 and Metal5 are held like
any other net.

The nets are short (``rb_release`` about 210 um, the others under 40 um), so
no antenna repair is expected. If one were needed, cluster c07's two diodes lie
21 and 26 um from the mux and can be joined the same way.

Timing
~~~~~~

The mux adds one gate to the STATUS[0] input and two loads to ``rb_release``.
Release 1.4's extracted slack at the changed points (``make metal-paths``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point
     - Setup, slow corner
     - Hold, fast corner
   * - ``u_regs.status[0]`` D
     - +2.821 ns
     - +0.227 ns
   * - through ``rb_release``
     - +5.483 ns
     - +0.189 ns
   * - through ``_25094_``
     - +2.821 ns
     - +0.280 ns
   * - from ``rb_release`` to ``u_regs.status[0]`` D
     - no path
     - no path

A mux2 at the slow corner takes about 0.3 ns, so setup keeps over 2 ns, and the
extra gate can only lengthen the hold paths into STATUS[0]. The new path from
``rb_release`` to STATUS[0] passes the mux and the nand2b, well above the hold
requirement.

Frozen database
~~~~~~~~~~~~~~~

``signoff/sic_metal.toml`` starts from release 1.4's ``build/spare/pnr/final.odb``
as make builds it, and keeps base layers, clock tree, pins, pin order, outline
and the layers Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. Its goals are
0 cells added, removed, moved and resized, at most 4 nets rerouted, power at
most 52.0 mW and standard-cell area at most 950,000 um2. The mux switches with
``rb_release``, the status bit and the STATUS write decode, all rare, so power
should move by less than 0.001 mW (estimate). The used mux keeps its
dont_touch, so that a later repair cannot size or remove it.

As built
~~~~~~~~

The fix used ``spare_c07_mux2_0`` as planned and routed the four nets with no
violation and no antenna. Sign-off counted 0 cells added, removed, moved or
resized and 4 nets rerouted, and kept the base layers, the clock tree and
Metal5 up. STATUS[0]'s setup slack fell from 2.821 to 2.483 ns, the new path
from ``rb_release`` has +0.388 ns of hold, and power rose to 51.973 mW (record
Metal-only fix).

Release 1.6
-----------

Release 1.6 mends four faults of release 1.5. Three show at the ports, and the
fourth trips an assertion at a converter reset and lets the core read the input
FIFOs after their pointers have jumped. The RTL
change is ``eco/release_1_6.patch`` and the bench change
``eco/release_1_6_bench.patch``. Make applies them after the patches of
releases 1.3 and 1.5 to a copy of the frozen sources in ``build/src``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Fault
     - Mend
   * - Statistics wrong when a pair with receive lag 7 is followed by one
       with another lag
     - ``sic_subtract`` pushes a result only while ``smp_ready`` is high and
       no push is in its output register. The mixer raises ``smp_ready`` at
       step 0, 13 or 14, so the start that the push causes finds step 14 or
       0, and every sample runs all 14 steps. The assertion
       ``a_whole_sample`` in ``sic_stats_mixer`` states it. The lag lines,
       the product sequencer and the block end run once for each dump, so
       the same spacing holds for them.
   * - A write performed after an AXI reset took away its valids
     - ``sic_axi_slave`` raises ``req`` and loads the request fields only when
       a READY output and the valids are high in the same cycle. A READY
       without its valid falls at the next edge, and the slave is idle again.
   * - ``HELD`` set one cycle before ``BLOCK_DONE``
     - ``blk_done`` and ``blk_overrun`` are the block-end condition itself, so
       STATUS, ``HELD`` and BLKINFO change at one edge. A ``RELEASE`` pulse in
       that cycle leaves ``HELD`` set, and the set of ``BLOCK_DONE`` wins
       over its clear.
   * - ``a_out_room`` fails at a converter reset
     - Each side of a FIFO ignores a pointer from a side in reset, and a side
       changes its pointers only after the other side's copy of its reset has
       fallen (section Flush handshake). The output FIFO takes the push of a
       frame that the reset discards, and the core does not read the input
       FIFOs after their write pointers have jumped.

A push waits only behind a late one. A frame whose y[n] comes late delays its
own push, and the pushes of the frames that follow it back to back, by at most
that lateness (2 core cycles at lag 7). Throughput stays at one sample per 14
core cycles and the worst latency at line rate at 31.82 core cycles in the
bench's runs (record Release 1.6).

Release 1.6 is a new run of the whole flow on the patched sources, not an ECO.
The mends change gates in five units across the block: the subtractor, the
statistics mixer and block end, the AXI slave and the three FIFOs. A metal-only
fix would need spare gates beside each, and the statistics engine is among the
units with no spare within reach of all its flip-flops (integration notes,
section Spare cells). A functional ECO in the manner
of release 1.3 would be a third edit on release 1.2's database, and each clean
sign-off would rebuild releases 1.2 to 1.5 (about 2.5 hours) and judge five
configurations, one of which failed sign-off's ``rtl`` check beside the others.
A new run takes the same floorplan, grid, constraints, stage scripts and
settings, and the spare stage of release 1.4 with a plan of the same kind, so
the release has the same outline, pins and spare cluster contents. ``signoff/sic.toml``
judges it, with the same goals. The ECO scripts of releases 1.3 and 1.5, their
make fragments and sign-off configurations stay in ``eco/`` and ``signoff/``
and run at commit cb1abad.

As built
~~~~~~~~

Two stage settings changed for the new netlist. Global route keeps more Metal2
and Metal3 tracks (adjustments 0.55 and 0.4, from 0.65 and 0.5), because the
first trial left an overflow of 87 where nets go round the west ends of the
coefficient SRAM rows. The route stage buffers an SRAM pin that its diode
rounds leave over the antenna ratio: rows stop 30 um short of an SRAM, so a
diode lands beyond the Metal2 that the router brings to the pin, and a buffer
in line with the pin drives it alone (record Release 1.6). The repair stage's
setup repair keeps the routed buffers, because with the incremental global
route open it stopped (``GRT-0703``) after undoing its own buffer removals.

Three more changes came from the runs. The rows south of C2 are blocked for
placement, since lane cells placed there reached their lanes round C2 and
missed setup by 0.14 ns at global route; with them empty, global route keeps
more Metal3 tracks (adjustment 0.35). Global route repairs capacitance with a
30% margin, and the repair stage mends capacitance misses as it mends slew
misses, for SRAM output nets that extraction read over their limit. The
spare stage takes a plan of its own, ``eco/spare_plan_1_6.json``, at a point
radius of 160 um, because release 1.4's plan left 1,129 flip-flop and kind
pairs of the new placement beyond reach.

The run at bd51832 reached sign-off, which failed on the clock-pin slew of two
leaf nets and on a fault of the bench in the gate simulation. The bench is
mended, and the leaf nets are mended by the copy, move and sizing rules of the
clock tree section. ``make signoff`` at 6a94f2e ended SIGNOFF PASS with every
own check passing (record Release 1.6).
