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
       read data appear two cycles after the address is registered.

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
   * - S_f + 2 to S_f + 15
     - Multiply cycles c = 0 to 13. In cycle c lane l forms product
       p = c * LANES + l (see the tap order). The window heads (j = 0) are
       used only in the last cycles, by which time the history reads and u[n]
       are ready.
   * - after S_f + 15
     - The windows shift. The lane accumulators are summed, the estimate waits
       for the receive sample, the receive-image result is subtracted and the
       output is written to the output FIFO.

Coefficient words are read two cycles ahead of their multiply cycle, because the
SRAM read data are registered next to the macro. The schedule above is the
planned one; the RTL may shift a step by a cycle where the latency budget allows.
Multipliers are pipelined over
two stages, and no cycle holds more than one multiplier stage or one adder wider
than 24 bits after a multiplier.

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
   * - Multiplier and accumulator pipeline
     - 4
   * - Lane sums, subtraction and saturation
     - 4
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
     - One-cycle pulses at a kept and at a discarded block end.
   * - ``held``
     - out
     - The readback half is held.
   * - ``info_subband[4:0]``, ``info_lagbase[4:0]``, ``info_count[15:0]``
     - out
     - BLKINFO of the readback half.

sic_regs and sic_axi_slave
~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI slave passes each accepted transaction to the core by a four-phase
handshake. The AXI side raises ``req`` with the transaction held stable, the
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
