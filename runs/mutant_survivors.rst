Mutant survivors
================

``signoff run signoff/sic.toml --only bench,coverage,mutants`` on commit
a13f3e0 drew the same mutants as on fb50045 and caught 26 of 30 over all
modules (86.7 %) and 18 of 20 in control logic (90 %). The six survivors are
unchanged:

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
     - A statistics read takes up to 254 core cycles (worst case measured)
       from its address handshake to RVALID, against 10 with the RTL.
     - Not catchable. The specification allows a read to wait up to 260 core
       cycles.
   * - 90
     - The history reads the RAM for a cluster at delay 0.
     - None. That slot loads no tap head, and no later slot uses the read
       register.
     - Equivalent.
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

Statistics read timing
----------------------

The bus-reset rule of review case R-4 (READY stays low after the release until
the core has finished the old request) cannot be reached with the RTL. The
worst statistics read measured, a ref-set word requested as the ref-set updates
start at lag base 0, takes 10 core cycles from the address handshake to RVALID.
Random ref-set reads during the updates at lag bases 0, 5 and 18 waited at most
5 core cycles for the engine. A bus reset of at least four AXI cycles always
outlasts this. Run ``reset_axi`` now cuts a ref-set read placed among those
updates. With mutant 32 the slave then holds READY low for 111 to 114 AXI
cycles after the release and the run passes. With mutant 32 and the
``busy`` term removed from the slave's idle condition, the next read returns the
old word and the run fails. With the RTL and the ``busy`` term removed, every
run passes.

The block ends later than the specification states. It gives up to 260 core
cycles from the output of the block's last frame. The measured times at the
line rate, from the ``clk_conv`` edge of that output to the block-end pulse, are
listed below. They were not turned into a check, because the RTL would fail it.

.. list-table::
   :header-rows: 1

   * - Lag base
     - Without reads (core cycles)
     - With back-to-back ref-set reads (core cycles)
   * - 0
     - 305 to 308
     - 305 to 342
   * - 5
     - 335 to 338
     - 336 to 355
   * - 18
     - 346 to 349
     - 346 to 356

Not checked
-----------

No formal proof was run for the four equivalent mutants. The claims rest on
reading the RTL and on the trace comparisons above. Gate-level runs were not
repeated for the changed ``reset_axi`` run.
