Mutant survivors
================

``signoff run signoff/sic.toml --only bench,coverage,mutants`` on commit
a13f3e0 drew the same mutants as on fb50045 and caught 26 of 30 over all
modules (86.7 %) and 18 of 20 in control logic (90 %). The six survivors were:

.. code-block:: text

   survivor 22 (all): rtl/sic_rx_image.sv:46: bit 2 of the value after 'credit <= credit - 3'd1;' inverted
   survivor 24 (all): rtl/sic_sync.sv:14: u_sync_conv_reset.q is never reset
   survivor 29 (all): rtl/sic_pairing.sv:75: u_pairing.state[2] stuck at 0 in 'state == IDLE'
   survivor 32 (all): rtl/sic_stats.sv:249: u_stats.rb_busy inverted in '!rb_busy'
   survivor 90 (control): rtl/sic_history.sv:72: u_datapath.u_history.zero_delay stuck at 0 in '!zero_delay'
   survivor 93 (control): rtl/sic_stats_cross_lane.sv:161: 'busy_next | rb_go' stuck at 1

Each mutant was written by hand into a scratch copy of the RTL and run with the
twelve bench runs and with 40 seeds of a random stress of 3 ms each. The stress
mixes stream patterns at lags 0 to 7, overflow bursts, unpaired samples,
image, control and shadow register writes, coefficient writes, swaps, reads of
both statistics sets, and AXI, core and converter resets. Every change of the
converter outputs and of the AXI outputs was logged and compared with the
unmutated RTL. The stress and its probes were not committed, because they
reach inside the design.

.. list-table::
   :header-rows: 1
   :widths: 8 36 36 20

   * - Mutant
     - Effect inside the block
     - Effect at the ports
     - Verdict
   * - 22
     - The receive credit is off by 4 after a pop. A receive sample that
       arrives in the same core cycle as its frame start (lag 0, core idle)
       is popped one cycle early.
     - The receive matrix is taken one core cycle earlier. Only a frame that
       was already in the core when ``RX_IMG0`` or ``RX_IMG1`` was written
       can change, from the new value to the old one.
     - Not catchable. The specification lets such a frame use either value.
   * - 24
     - The core-side FIFO reset asserts one core cycle later at a core reset.
     - None. The core reset already holds ``link_down`` high and the output
       push low, so no FIFO moves in that cycle.
     - Equivalent.
   * - 29
     - The input FIFO clear is released during the last flush state instead
       of at Idle.
     - None. The write pointers are zero on entry to that state and nothing
       is pushed in it.
     - Equivalent.
   * - 32
     - A waiting statistics read no longer holds back the engine's next
       word. A ref-set read waits for the end of the ref-set updates.
     - A ref-set read placed among those updates raises RVALID 95 to 125 AXI
       cycles after its address handshake, against 4 with the RTL.
     - Caught by run ``readback`` since the bound of 5 AXI cycles (see
       below).
   * - 90
     - The history reads the RAM for a cluster at delay 0.
     - None. That slot loads no tap head, and no later slot uses the read
       register.
     - Equivalent. The draw on 3d6b98d sets it aside by the RAM rule.
   * - 93
     - The cross-set RAM reads in every idle cycle.
     - None. The accumulation and the readback each take the read register
       in the cycle after it is loaded, before an extra read can replace it.
     - Equivalent. It is a RAM idle-pin case that the set-aside rule did not
       reach.

All traces of 24, 29, 90 and 93 match the unmutated RTL on the twelve runs and
on the 40 stress seeds. Mutant 22 differs on 16 of 40 seeds, in 28 outputs in
all, each 222 to 239 ns after an ``RX_IMG`` write, and never on the AXI side.
Mutant 32 differs only in the timing of read responses.

Statistics timing
-----------------

The specification gave 260 core cycles both for the block end after the output
of the block's last frame and for the wait of a statistics read. The block end
exceeded it at every lag base, and the read bound let mutant 32 survive. Both
bounds were derived again from the RTL and are now checked by the bench.

The block end is counted from the core cycle in which the last frame's output
is pushed into the output FIFO:

* 16 cycles until the products start. The mixer takes the sample in 14 steps,
  then dumps the sums and shifts them into the lag lines.
* The sequencer walks lags 33 to 0. Each lag from b to b + 15 takes 16 cycles
  (four cross words of four cycles, while the ref words take 12 or 16). A lag
  below b that still has Q words takes 8 cycles if it also has negative-lag Q
  words (lag 1 to 15 - b) and 4 cycles otherwise. All remaining lags take one
  cycle each, and one more cycle may be needed to reach an even cycle. The worst
  lag base is 8, with 256 + 60 + 10 + 1 = 327 cycles (275 at lag base 0, 320
  at lag base 18).
* Up to 7 cycles for the last write-back and the block-end pulse.

This gives 350 core cycles. The output reaches the port at least three
``clk_conv`` cycles (5.6 core cycles) after the push, which is left as margin
for the phase of the output synchronizer. A low-word statistics read that finds
its memory busy holds back the engine's next word of that set for one even
cycle, which delays the updates by 2 core cycles. The specification therefore
states 350 core cycles plus 2 for each low-word statistics read in that time. A
single figure of 405 core cycles that covered reads at the highest rate was
tried first, but it let mutant 97 survive. That mutant ends each of the 16 lags
with cross words two cycles late, 32 core cycles in all.

A statistics read whose address is taken at AXI edge 0 reaches the engine in
core cycle 1. The word returns three core cycles later, the acknowledge is
registered in the next cycle, and RVALID rises at the next AXI edge, which is 3
AXI cycles. The engine holds back its next word for a waiting read, so the
memory is free within 2 core cycles and RVALID rises after 4 AXI cycles. The
stated bound of 5 AXI cycles adds one for the phase of the engine's even cycles
against ``clk_axi``, which is set where the core reset ends.

A bus reset of at least four AXI cycles outlasts every such read, so the
bus-reset rule of review case R-4 (READY stays low after the release until the
core has finished the old request) cannot be reached with the RTL. Run
``reset_axi`` cuts a ref-set read placed among the ref-set updates. With mutant
32 the slave then holds READY low for 111 to 114 AXI cycles after the release
and that run passes (measured again on 3d6b98d). The earlier record also found
that with mutant 32 and the ``busy`` term removed from the slave's idle
condition the next read returns the old word and the run fails. That was not
repeated.

The figures below were measured at the line rate in a scratch copy of the bench
with probes inside the design. They are 15 to 16 core cycles (one frame at the
line rate) below the table of the earlier record, which they replace. The worst
read, measured from the edge that takes the address, took 4
AXI cycles (8 core cycles), with the core reset released on either core edge.

.. list-table::
   :header-rows: 1

   * - Lag base
     - Push to block end (core cycles)
     - Output to block end (core cycles)
   * - 0
     - 297 to 298
     - 289.5 to 292.4
   * - 8
     - 348 to 349
     - 340.5 to 343.4
   * - 18
     - 338 to 339
     - 330.5 to 333.4

Low-word reads at the highest rate the slave allows (one every 7 AXI cycles
when each one waits) delayed ``irq`` to at most 393 core cycles after the
output, always within the allowance of 2 core cycles a read. Cross-set
reads delay the engine only when the core reset has put the engine's even
cycles on the phase at which reads arrive.

The bench times every statistics read from its address handshake to RVALID,
and every block end that raises ``irq`` from the last frame's output, allowing
the three AXI cycles that ``irq`` takes to follow the status. Run ``readback``
places four ref-set reads among the ref-set updates of a decimated sample.
Runs ``subband`` (lag bases 0 and 18), ``line_lag0``, ``line_lag7`` and
``workload`` time block ends. The wait after the streams stop and the first
frame of a block at which the bench reads the statistics (now 26, before 22)
follow the block-end bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - a13f3e0
     - 3d6b98d
   * - Mutants caught, all
     - 26 of 30 (86.7 %)
     - 27 of 30 (90 %)
   * - Mutants caught, control
     - 18 of 20 (90 %)
     - 19 of 20 (95 %)
   * - Survivors
     - 22, 24, 29, 32, 90, 93
     - 22, 24, 29, 93
   * - Slowest statistics read in the bench
     - not timed
     - 4 AXI cycles (bound 5)
   * - Latest ``irq`` after a block's last output, lag base 0
     - not timed
     - 294.4 core cycles (bound 356 without reads)
   * - Latest ``irq`` after a block's last output, lag base 18
     - not timed
     - 334.6 core cycles (bound 356 without reads)

On 3d6b98d mutant 32 is caught by ``readback`` and mutant 97 by ``subband``.
The draw sets mutant 90 aside by its RAM rule and draws mutant 113 instead,
which ``regs`` catches. Mutant 32 was also run by hand in a scratch copy of the
RTL: the four placed reads waited 95 to 125 AXI cycles and ``readback`` failed,
while the other eleven runs passed.

Not checked
-----------

No formal proof was run for the equivalent mutants. The claims rest on reading
the RTL and on the trace comparisons above. Gate-level runs were not repeated
for the changed runs. The bench sets lag bases 0 and 18 only, so the worst lag
base (8), reads at the highest rate and the other phase of the core reset were
measured only in the scratch copy.
