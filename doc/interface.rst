Interface specification
=======================

The ``sic`` block takes transmit and receive samples from the converter side,
estimates the part of the transmit signal that couples into the receiver and
returns the receive samples with that estimate subtracted. A controller on the
AXI4-Lite port writes the coefficients and reads block statistics from which it
solves them. This document states what you see at the ports and registers. It is
the reference for the testbench and the reference model.

Numbers are two's complement unless stated. ``floor(x / 2^s)`` is an arithmetic
shift right by ``s``. ``sat16(x)`` limits ``x`` to the range -32768 to 32767.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 115 MHz (8.695 ns).
   * - ``clk_axi``
     - in
     -
     - AXI clock, ``clk_core`` divided by 2 outside the block. Its rising
       edges coincide with every other rising edge of ``clk_core``.
   * - ``clk_conv``
     - in
     -
     - Converter clock, 61.44 MHz, asynchronous to the other two.
   * - ``rst_core_n``, ``rst_axi_n``, ``rst_conv_n``
     - in
     - async
     - Active-low resets of the three domains (see Resets).
   * - ``cv_tx_valid``, ``cv_tx_i[13:0]``, ``cv_tx_q[13:0]``
     - in
     - conv
     - Transmit sample x[n].
   * - ``cv_rx_valid``, ``cv_rx_i[15:0]``, ``cv_rx_q[15:0]``
     - in
     - conv
     - Receive sample r[n].
   * - ``cv_out_valid``, ``cv_out_i[15:0]``, ``cv_out_q[15:0]``
     - out
     - conv
     - Cancelled sample e[n]. Valid is high for one cycle a sample. The data
       outputs hold the last sample while valid is low, and are zero after a
       converter reset.
   * - ``s_axi_*``
     - in/out
     - axi
     - AXI4-Lite slave, 12-bit address, 32-bit data (see Bus protocol).
   * - ``irq``
     - out
     - axi
     - Interrupt, level, active high.
   * - ``scan_en``, ``scan_in[7:0]``
     - in
     - all
     - Scan shift enable and chain inputs. Hold ``scan_en`` low in operation.
   * - ``scan_out[7:0]``
     - out
     - all
     - Chain outputs. Zero in the RTL, where the chains are not stitched yet.

Sample streams
--------------

The streams have no ready signal. Each is qualified by its valid, sampled on the
rising edge of ``clk_conv``.

Pairing
~~~~~~~

Each transmit sample is paired with one receive sample. The receive valid must
come in the same converter cycle as its transmit valid or up to seven cycles
after it, that is at a lag of 0 to 7 cycles. The converter side tracks three
states.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Behaviour
   * - Idle
     - Entered after a reset or a flush. A receive valid is dropped without an
       error. A transmit valid is accepted and moves to Waiting.
   * - Waiting
     - A transmit sample waits for its partner. A receive valid is accepted
       and completes the pair. A transmit valid is a pairing error. If no
       receive valid has come by lag 7, the cycle after that is a pairing
       error.
   * - Paired
     - A transmit valid is accepted and moves to Waiting. A receive valid is a
       pairing error.

A transmit valid and a receive valid in the same cycle in Idle or Paired form a
pair at lag 0. An accepted sample that meets a full input FIFO is an overflow.
The transmit FIFO and the receive FIFO hold 8 samples each, and the output FIFO
holds 4.

A pairing error or an overflow sets its sticky status bit (``PAIR_ERR`` or
``OVERFLOW``) and starts a flush. The bit is set within 16 converter cycles of
the cycle of the error. The sample of that cycle is dropped. A flush
empties both input FIFOs, discards every frame in the core that has not yet
produced its output, and restarts the history fill count, the tap windows and
the statistics block (see Restart). Every valid is dropped until the flush has
completed, which takes at most 16 converter cycles from the cycle of the error.
Pairing then starts again in Idle. Output samples already in the output FIFO are
still delivered.

Outputs leave in the order of their pairs, one for every accepted pair that is
not discarded by a flush or a reset.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The core processes one frame of 14 ``clk_core`` cycles for each pair, so its
capacity is one sample every 14 core cycles (8.21 MS/s) against the line rate of
7.68 MS/s (one sample every 8 converter cycles). A frame starts as soon as a
transmit sample is in the transmit FIFO and the previous frame has issued its
last multiply cycle, so frames run back to back while a backlog is held.

Latency is counted from the ``clk_conv`` edge that samples ``cv_tx_valid`` to
the ``clk_conv`` edge at which ``cv_out_valid`` of the same pair is high,
expressed in core cycles. It is at most 42 core cycles at the line rate for every
receive lag from 0 to 7, through a cluster at delay 0. The receive sample is
needed only at the subtractor, so a lag within the allowed range adds no
latency.

Data path
---------

All arithmetic is exact until the stated shifts. The sample index n counts
accepted pairs from 0 at the last restart.

Transmit-image stage
~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   u_i[n] = sat16(floor((A11*x_i[n] + A12*x_q[n]) / 2^12))
   u_q[n] = sat16(floor((A21*x_i[n] + A22*x_q[n]) / 2^12))

The coefficients A11 to A22 are 16-bit with 14 fractional bits, so 0x4000 is
1.0 and the identity maps a full-scale 14-bit sample to full-scale 16 bits.

History and clusters
~~~~~~~~~~~~~~~~~~~~

The history holds u[n] for the last 1,024 frames. A sample from before the last
restart reads zero:

.. code-block:: text

   h(n, d) = u[n - d]   if n - d >= 0
           = 0          otherwise

Four clusters c = 0 to 3 each have a delay D_c from 0 to 1,023 and T_c taps. The
taps of cluster c use the samples h(n, D_c + j) for j = 0 to T_c - 1. A cluster
holds these samples in a window that is shifted once a frame, so the window
reflects a new delay fully only seven frames after the delay changed (see
Swaps).

MAC array
~~~~~~~~~

The array has LANES real multiply-accumulate lanes and runs 14 multiply cycles a
frame, which gives P = 14 * LANES real products and TAPS = floor(P / 4)
widely-linear taps. This block is built with LANES = 8, so TAPS = 28 and the
clusters have T_c = 7 taps each. The coefficient width is CW = 16 bits with 15
fractional bits. The ``CONFIG`` register reports LANES, TAPS and CW.

Each tap t has four real coefficients and applies them to its sample s = (s_i,
s_q):

.. code-block:: text

   est_i[n] = floor( SUM over taps ( Cii_t*s_i + Ciq_t*s_q ) / 2^(CW-1) )
   est_q[n] = floor( SUM over taps ( Cqi_t*s_i + Cqq_t*s_q ) / 2^(CW-1) )

A widely-linear tap h*s + g*conj(s) with complex h and g has Cii = h_re + g_re,
Ciq = g_im - h_im, Cqi = h_im + g_im and Cqq = h_re - g_re.

Tap order and coefficient layout
""""""""""""""""""""""""""""""""

Taps are numbered t = 0 to TAPS - 1 in the order in which the array uses them:
window position j from the highest down to 0, and within each j the clusters 0
to 3 that have a tap at that position. The taps at j = 0, which can use u[n]
itself, therefore come last in the frame. Cluster c has a tap at position j when
j < T_c. At LANES = 8 this gives t = 4 * (6 - j) + c.

The four coefficients of tap t are the real products p = 4t to 4t + 3, in the
order Cii, Ciq, Cqi, Cqq. Product p uses coefficient word w = floor(p / LANES)
and lane l = p mod LANES, and its coefficient sits at bits
[CW*l + CW - 1 : CW*l] of the 128-bit word w. At LANES = 8 each word holds two
taps:

.. list-table::
   :header-rows: 1

   * - Word bits
     - 15:0
     - 31:16
     - 47:32
     - 63:48
     - 79:64
     - 95:80
     - 111:96
     - 127:112
   * - Word w holds
     - Cii of tap 2w
     - Ciq of tap 2w
     - Cqi of tap 2w
     - Cqq of tap 2w
     - Cii of tap 2w+1
     - Ciq of tap 2w+1
     - Cqi of tap 2w+1
     - Cqq of tap 2w+1

Words 0 to 13 are used. The bank has 64 words, and words 14 to 63 are stored
but never read by the array.

Receive-image stage and subtractor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   y_i[n] = sat16(floor((B11*r_i[n] + B12*r_q[n]) / 2^14))
   y_q[n] = sat16(floor((B21*r_i[n] + B22*r_q[n]) / 2^14))
   e[n]   = ( sat16(y_i[n] - est_i[n]), sat16(y_q[n] - est_q[n]) )   with EN = 1
   e[n]   = y[n]                                                      with EN = 0

B11 to B22 have 14 fractional bits. e[n] leaves on ``cv_out_i`` and
``cv_out_q``.

Limiting flag
~~~~~~~~~~~~~

``CLIP`` (STATUS[4]) is set when the subtractor limits e_i or e_q of a sample
in a frame with EN = 1, that is when ``y_i[n] - est_i[n]`` or
``y_q[n] - est_q[n]`` lies outside -32768 to 32767. A difference of exactly
32767 or -32768 is not limited. With EN = 0, e[n] = y[n] is never limited, so
``CLIP`` is never set. The frame's EN is the value that it uses under Other
register writes.

The flag is set when the sample is subtracted, ahead of the output FIFO and
before the sample leaves on ``cv_out_*``. A limited sample that a flush or a
converter reset discards may or may not set ``CLIP``, depending on whether it
was subtracted before the core saw the flush. A flush and a converter reset
leave ``CLIP`` as it is otherwise. A core reset clears it, and no sample
subtracted before the reset sets it afterwards. An AXI reset keeps it.

Writing 1 to STATUS[4] clears ``CLIP`` when the core takes the write, between
the write's data handshake and its response. A limited sample whose flag
arrives in the same core cycle wins over the clear, so ``CLIP`` stays set.
Seen at the ports:

* A clear whose response comes before the pair's transmit valid never removes
  that sample's flag.
* A clear whose data handshake comes after the sample has left on
  ``cv_out_*`` removes it, unless another limited sample follows.
* For a clear between those two points the outcome is free.
* With IRQ_EN[4] = 1, ``irq`` is high for at least one AXI cycle for every
  limited sample, whatever the timing of a clear, unless a core or an AXI
  reset comes first.

Statistics engine
-----------------

The engine measures, for one subband k (0 to 31) at a time, the block
correlations from which the controller solves the coefficients.

Mixing and decimation
~~~~~~~~~~~~~~~~~~~~~

For sample n the phase is p = (k * (n mod 32)) mod 32. With the tables
``C[p] = round(16384 * cos(2*pi*p/32))`` and ``S[p] = round(16384 * sin(2*pi*p/32))``
(round half away from zero):

.. code-block:: text

   ek_i = floor((e_i*C[p] + e_q*S[p]) / 2^14)      ek_q = floor((e_q*C[p] - e_i*S[p]) / 2^14)
   uk_i = floor((u_i*C[p] + u_q*S[p]) / 2^14)      uk_q = floor((u_q*C[p] - u_i*S[p]) / 2^14)
   un_i = floor((u_i*C[p] - u_q*S[p]) / 2^14)      un_q = floor((u_q*C[p] + u_i*S[p]) / 2^14)

ek and uk are e and u shifted by exp(-j*2*pi*k*n/32), and un is u shifted by
exp(+j*2*pi*k*n/32), the reference at -k that serves the conjugate taps. Every
32 samples (n mod 32 = 31) the sums over the 32 samples give one decimated
sample each:

.. code-block:: text

   E[m]  = floor( SUM ek / 2^6 )      UK[m] = floor( SUM uk / 2^6 )      UN[m] = floor( SUM un / 2^6 )

The results fit 16 bits without saturation.

Lag lines and products
~~~~~~~~~~~~~~~~~~~~~~

The engine keeps the last 34 values of UK and UN, so UK[m - l] and UN[m - l]
are known for lags l = 0 to 33. A value from before the last clear of the lines
reads zero. The lines are cleared at a restart and when a block starts with a
subband other than that of the block before it.

For each decimated sample m, with the lag base b (0 to 18) of the block, the
engine adds these complex products, where ``a * conj(c)`` and ``a * c`` are the
usual complex products of 16-bit values:

.. list-table::
   :header-rows: 1
   :widths: 12 38 20 30

   * - Term
     - Product
     - Lags
     - Words (re at even, im at odd)
   * - X1[l]
     - E[m] * conj(UK[m-l])
     - b to b+15
     - cross 2(l-b), 2(l-b)+1
   * - X2[l]
     - E[m] * UN[m-l]
     - b to b+15
     - cross 32+2(l-b), 33+2(l-b)
   * - R1[l]
     - UK[m] * conj(UK[m-l])
     - b to b+15
     - ref 2(l-b), 2(l-b)+1
   * - R2[l]
     - UN[m] * conj(UN[m-l])
     - b to b+15
     - ref 32+2(l-b), 33+2(l-b)
   * - Q[l]
     - UK[m] * UN[m-l] for l >= 0, UK[m+l] * UN[m] for l < 0
     - b-15 to b+15
     - ref 64+2(l-b+15), 65+2(l-b+15)

Each word is a 48-bit accumulator. The first decimated sample of a block writes
its products, and each later one adds to them. The sums cannot overflow within
the longest block. Words 64 to 127 of the cross set and words 126 and 127 of the
ref set are not written.

A delay d = 32q + r (r from 0 to 31) shows at lags q and q + 1. A lag base of b
covers delays from 32b to 32b + 511, and the bases 0 and 18 together cover the
whole history plus six taps.

Blocks
~~~~~~

A block is BLKLEN + 1 decimated samples, that is 32 * (BLKLEN + 1) frames. The
first block starts with frame 0 after a restart, and each block starts where the
previous one ended. ``SUBBAND``, ``BLKLEN`` and ``LAGBASE`` are written to shadow
registers and take effect at the start of the next block.

Each set of statistics has two halves: one accumulates the current block, and
one is held for readback. When a block ends:

* If the readback half is free, the halves change roles, the finished block
  becomes readable, ``HELD`` and ``BLOCK_DONE`` are set, and ``BLKINFO``
  records the block's subband, lag base and block count.
* If the readback half is still held, the block is discarded, ``OVERRUN`` is
  set, and the next block accumulates in the same half. The held half is not
  changed.

Everything that a block end changes in ``STATUS`` and ``BLKINFO`` changes at one
core edge, so a read never shows ``HELD`` set by a block end without its
``BLOCK_DONE``.

A block ends when the engine has added the products of its last decimated
sample. This is at most 350 core cycles after the output of the block's last
frame, plus 2 core cycles for each low-word statistics read in that time. A
``RELEASE`` written in that time frees the readback half before or after the
block end, and a statistics read in that time returns the word of either half.

Writing ``RELEASE`` with [0] = 1 frees the readback half. From release 1.5 the
same write also clears ``BLOCK_DONE`` (STATUS[0]), in the core cycle in which it
frees the half, whether or not the half was held. A block end that sets
``BLOCK_DONE`` in that cycle wins over the clear, as it does over a ``STATUS``
write, so ``BLOCK_DONE`` stays set. The other status bits are not changed, and
a write with [0] = 0 changes nothing. The interrupt follows as for any other
status change. In releases 1.2 to 1.4 a ``RELEASE`` write leaves ``BLOCK_DONE``
as it is, and you clear it with a ``STATUS`` write.

The core takes register writes one at a time, in the order of their data
handshakes. A ``STATUS`` write with [0] = 1 and a ``RELEASE`` write issued back
to back give the following.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Order
     - No block end between the writes
     - A block end between the writes
   * - ``STATUS``, then ``RELEASE``
     - ``BLOCK_DONE`` = 0, ``HELD`` = 0.
     - The half is still held, so the block is discarded and ``OVERRUN`` is
       set. ``BLOCK_DONE`` = 0, ``HELD`` = 0.
   * - ``RELEASE``, then ``STATUS``
     - ``BLOCK_DONE`` = 0, ``HELD`` = 0.
     - The new block is kept and sets ``BLOCK_DONE`` and ``HELD``. The
       ``STATUS`` write then clears ``BLOCK_DONE``, so only ``HELD`` = 1 shows
       the new block.

From release 1.5 the ``RELEASE`` write alone is enough, and a driver that no
longer writes STATUS[0] cannot lose a block end in this way.

The block count counts every block end since the core reset, kept or
discarded, modulo 2^16, so a gap in the counts of kept blocks shows how many
were discarded. The first block end has count 1.

A block whose last frame was subtracted before the core saw a flush or a
converter reset still ends as usual, even if the converter reset discards that
frame's output. A restart discards any other block in progress (it neither
completes nor overruns), clears the lines, and starts a new block with frame 0.
It does not change the held half or ``HELD``.

Registers
---------

The map has 4 KB. Registers are at 0x000 to 0x3FF, the shadow coefficient bank
at 0x400 to 0x7FF and the statistics readback at 0x800 to 0xFFF. Every register
is 32 bits, and address bits [1:0] are ignored. A register write must have
``WSTRB`` = 0xF. Otherwise it gets SLVERR and changes nothing. Reads and writes
of unlisted register addresses, and writes to read-only registers, get SLVERR.
A read that gets SLVERR returns zero.

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 16 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0000
     - [0] EN: canceller on. Off passes y[n] unchanged.
   * - 0x004
     - SWAP
     - RW
     - 0x0000_0000
     - Write [0] = 1 to request a coefficient swap. Read: [0] swap pending,
       [1] active bank (0 = A, 1 = B).
   * - 0x008
     - STATUS
     - RW1C
     - 0x0000_0000
     - [0] BLOCK_DONE, [1] OVERRUN, [2] PAIR_ERR, [3] OVERFLOW, [4] CLIP,
       sticky, cleared by writing 1. In each of these bits a set wins over a
       clear in the same core cycle. [8] HELD (read-only): the readback half
       is held.
   * - 0x00C
     - IRQ_EN
     - RW
     - 0x0000_0000
     - [4:0] enables for STATUS[4:0].
   * - 0x010
     - RELEASE
     - WO
     -
     - Write [0] = 1 to free the readback half and clear ``BLOCK_DONE``
       (release 1.5, see Blocks). Reads return zero.
   * - 0x014
     - TX_IMG0
     - RW
     - 0x0000_4000
     - [15:0] A11, [31:16] A12.
   * - 0x018
     - TX_IMG1
     - RW
     - 0x4000_0000
     - [15:0] A21, [31:16] A22.
   * - 0x01C
     - RX_IMG0
     - RW
     - 0x0000_4000
     - [15:0] B11, [31:16] B12.
   * - 0x020
     - RX_IMG1
     - RW
     - 0x4000_0000
     - [15:0] B21, [31:16] B22.
   * - 0x024, 0x028, 0x02C, 0x030
     - DELAY0 to DELAY3
     - RW
     - 0, 7, 14, 21
     - [9:0] delay D_c of cluster c. Reads give the delay in force.
   * - 0x034
     - PENDING
     - RO
     - 0x0000_0000
     - [16] a delay is pending, [13:12] its cluster, [9:0] its value. All
       bits read zero while no delay is pending.
   * - 0x038
     - SUBBAND
     - RW
     - 0x0000_0000
     - [4:0] subband k (shadow).
   * - 0x03C
     - BLKLEN
     - RW
     - 0x0000_00FF
     - [11:0] block length in decimated samples, minus one (shadow).
   * - 0x040
     - LAGBASE
     - RW
     - 0x0000_0000
     - [4:0] lag base b, 0 to 18 (shadow). A write of a larger value gets
       SLVERR.
   * - 0x044
     - BLKINFO
     - RO
     - 0x0000_0000
     - Of the block in the readback half: [4:0] subband, [12:8] lag base,
       [31:16] block count.
   * - 0x048
     - CONFIG
     - RO
     - 0x0010_1C08
     - [3:0] LANES, [13:8] TAPS, [20:16] CW.

Shadow registers read back the value last written. Bits outside the listed
fields read zero and are ignored on write.

The map is that of releases 1.3 to 1.5. Release 1.5 differs only in the
``RELEASE`` write, which also clears ``BLOCK_DONE``. Release 1.2 lacks ``CLIP`` and IRQ_EN[4]. In
it, STATUS[4] and IRQ_EN[4] read zero and ignore writes, and STATUS[4] is
never set.

The interrupt is ``irq = OR(STATUS[4:0] AND IRQ_EN[4:0])``, registered on
``clk_axi``, so it follows a change of status or enables within three AXI
cycles.

Coefficient bank
~~~~~~~~~~~~~~~~

Address 0x400 + 16w + 4s reaches bits [32s+31 : 32s] of word w (0 to 63) of the
shadow bank. Writes honour ``WSTRB`` byte by byte. Reads return the shadow bank.
A write while a swap is pending gets SLVERR and changes nothing. The active bank
is never reachable from the bus. The memories are not cleared by any reset, so
you must write all 14 words of a bank and swap it in before you set EN.

Statistics readback
~~~~~~~~~~~~~~~~~~~

Address 0x800 + 8i + 4h reads word i of the readback half: i = 0 to 127 is the
cross set and i = 128 to 255 is word i - 128 of the ref set. The low word (h = 0)
returns bits [31:0] and latches bits [47:32]. The high word (h = 1) returns the
latched bits sign-extended to 32 bits, whatever i it names, so read the low word
first. A low-word read that the slave accepted but whose response an AXI reset
lost may or may not have loaded the latch. Writes get SLVERR. A low-word read may
wait briefly for the engine while it updates its accumulators (see Bus
protocol). Before the first block end the readback half is undefined.

Swaps and cluster delays
~~~~~~~~~~~~~~~~~~~~~~~~

A swap exchanges the active and shadow coefficient banks at a block start, so
the array never reads a bank that is being written. A frame counts as started
when its transmit sample leaves the transmit FIFO.

* Writing ``SWAP`` with [0] = 1 while no swap is pending makes one pending. Let
  frame r be the first frame that starts after the core takes the write. The
  swap takes effect at the first block start b with b >= r + 7. The core takes
  the write between the write's data handshake and its response, so a frame
  that starts in that interval may or may not count as r, and the order is
  free. This moves b only when a block start falls exactly seven frames
  after such a frame. A second request while one is pending gets SLVERR.
* While EN = 0 and no swap is pending, a delay write takes effect at once and
  drops any pending delay. The cluster's window then holds samples of the old
  delay for up to six frames, which do not reach the output while EN = 0.
* While EN = 1 and no swap is pending, a delay write is held as the pending
  delay. Only one cluster can have a pending delay: a second write to the same
  cluster replaces the value, and a write to another cluster gets SLVERR.
* While a swap is pending, every delay write gets SLVERR.
* From request to swap, a shadow window fills at the pending delay. At frame b
  the banks exchange, the pending delay takes effect, and its cluster uses the
  filled window. The outputs from frame b on are exactly those of a canceller
  that had always run with the new coefficients and delays, apart from the fill
  count of the history.

A restart keeps a pending swap pending, and counts frame r again from frame 0.

Other register writes
~~~~~~~~~~~~~~~~~~~~~

Writes to ``CTRL`` and the image-stage registers take effect at a frame
boundary. Every frame whose transmit sample reaches the port after the write
response uses the new value, every frame whose output has left before the write
was accepted uses the old one, and frames in between may use either.

Bus protocol
------------

The slave handles one transaction at a time. When it is idle, both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high, and the core is out of reset,
it raises ``s_axi_awready`` and ``s_axi_wready`` together for one cycle. A read
is accepted by ``s_axi_arready`` in the same way when no write pair is valid, so
a write goes first when both come in the same cycle. The slave takes a
transaction only if its valids are still high while READY is high. A READY that
meets no valid, as when the master has entered reset, takes nothing, whatever
the address and data lines show. The response (``BVALID``
or ``RVALID``) stays high until the master takes it. While no response is
valid, ``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rdata`` are zero. Responses
are OKAY (0) or SLVERR (2).

``BVALID`` or ``RVALID`` rises at most 5 AXI cycles after the address
handshake, for every access, including a statistics read that waits for the
engine.

Resets
------

Each reset input is asserted and released on its own clock through a two-stage
synchronizer, so it takes effect two to three cycles after the input changes and
must be held low for at least four cycles of its clock while the clock runs. The
core and AXI resets are asserted synchronously because the two domains exchange
timed synchronous paths. A domain is in reset from its internal assertion to its
internal release, and no port behind it accepts a transfer in that time.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Outcome of this reset alone
   * - ``rst_core_n``
     - Every core register returns to its reset value: configuration, status,
       swap and pending delays, the active bank (A), the high-word latch of the
       statistics readback (zero), and ``HELD``. The memories
       keep their contents, but the history fill count restarts, so no old
       history is used. The converter side drops every sample until the core
       has left reset and the flush handshake has completed, and pairing starts
       again at most 16 converter cycles after ``rst_core_n`` rises. Output
       samples that have not left on ``cv_out_*`` when the reset acts are lost.
       The AXI slave answers every request that it has accepted
       and not yet answered with SLVERR (reads return zero; a response
       already valid stays as it is) and holds ``AWREADY``, ``WREADY`` and
       ``ARREADY`` low while the core is in reset. The AXI side sees the core's
       reset at its next edge, so a READY raised in the AXI cycle in which the
       core enters reset still completes its handshake, and that request too
       is answered with SLVERR. ``irq`` falls.
   * - ``rst_axi_n``
     - Only the bus state and the ``irq`` register are reset. The
       configuration and the statistics are kept. A write whose request had
       reached the core is performed in full or not at all, and never in part.
       After the release the slave keeps its READY outputs low until the core
       has finished the access in progress, then serves new requests normally.
       A response that was pending is lost.
   * - ``rst_conv_n``
     - The converter side returns to Idle, ``cv_out_valid`` and the output data
       go to zero, and all three FIFOs are emptied on both sides. The core
       discards every frame in flight and restarts, without setting
       ``PAIR_ERR`` or ``OVERFLOW``. ``CLIP`` is kept, and a limited sample in
       flight may set it (see Limiting flag). The configuration is kept. Pairing starts again at most 16
       converter cycles after the release.

An access in the first cycle after a reset ends is accepted once the domain is
out of its internal reset, because the READY outputs are low until then. A
sample in the first converter cycle after ``rst_conv_n`` rises is dropped.

Restart
~~~~~~~

A restart happens on a flush, on either the core or the converter reset, and
when the core leaves reset. It discards all frames in flight, clears the tap
windows and the shadow window, restarts the sample count n at 0 (so the history
fill count restarts), and restarts the statistics block as described under
Blocks. Configuration registers, the coefficient banks, ``HELD`` and the
readback half are not changed.
