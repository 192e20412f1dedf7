Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and reported each fault with the case that
shows it. A second review of the plan added five cases (R-1 to R-5). Three findings from
reading the back-end scripts during closure follow them (F-1 to F-3). The plan
of the release 1.3 change (section Release 1.3 change of the design plan) was
reviewed the same way, with the specification, the RTL patch and the edit list
(E-1 to E-7), and so was the spare cell plan (section Spare cells of the design
plan), with the requirements, the interface specification, the cell set, the
plan's generator and a trial placement on release 1.3's database (S-1 to
S-7). The plan of the release 1.5 metal-only fix (section Metal-only fix of the
design plan) was reviewed with the requirements, the interface specification,
the fix script and a trial run on release 1.4's database (M-1 to M-6). The
release 1.6 mends (section Release 1.6 of the design plan) were reviewed with
the plan, the interface specification and the RTL patch, with simulations of
the patched sources (R16-1 to R16-3). The table
keeps each fault, its severity, the fix or the reason for none, and the test or
run that covers it. Bench runs are named by their ``+test`` value (see the
Verification plan).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Frames that wait for both samples and pair by arrival order lose up to
       13 core cycles a frame at a receive lag of 7 converter cycles, and a
       flush or reset at another phase pairs each transmit sample with the
       next period's receive sample.
     - Frames start on the transmit sample. Pairs are formed on the converter
       side with a receive lag of 0 to 7 cycles. Pairing restarts at the next
       transmit valid after a reset or flush. An error or overflow flushes and
       restarts pairing, history fill and the statistics block.
     - Runs ``line_lag0``, ``line_lag7``, ``pairing``, ``reset_core``,
       ``reset_axi``, ``reset_conv``.
   * - DR-2
     - high
     - Mixing both signals to +k only leaves a purely conjugate coupling
       invisible in the statistics, so half of the coefficients cannot be
       solved.
     - The reference is also mixed to -k. The cross set holds e_k against
       conj(u_k) and against u_-k, and the ref set holds both
       auto-correlations and the cross-band term. 16 lags fit a 128-word half.
     - Run ``conjugate``: every statistics word against the model, and the
       model's one-tap least-squares recovers g.
   * - DR-3
     - medium
     - A swap that moves a cluster applies new coefficients to a window that
       still holds samples at the old delay, so six outputs carry an error as
       large as the coupling.
     - A shadow window fills at the pending delay. The swap waits for the
       first block start at least seven frames after the request and moves at
       most one cluster. With the canceller off, delays apply at once.
     - Run ``swap``: every output from the swap frame on, and the refusal of a
       second cluster's delay.
   * - DR-4
     - high
     - Statistics halves that swap at every block end let a slow controller
       read a mix of two blocks and torn 48-bit words.
     - The readback half is held until released. A block that ends first is
       discarded and sets a sticky overrun flag. Reading the low word latches
       the high word.
     - Run ``readback``: late release, overrun, irq, held half unchanged, and
       low and high words read across a block end.
   * - DR-5
     - medium
     - A subband change in mid-block mixes two subbands in one block and in
       the lag lines of the next.
     - Subband and block length are shadowed and apply at a block start. A new
       subband clears the lag lines. Each block reports its subband and count.
     - Run ``subband``: the next two blocks against the model.
   * - DR-6
     - high
     - Statistics SRAMs side by side need 1,293 um of one row, against a core
       of about 1,650 um.
     - The statistics SRAMs are stacked, and the history SRAMs are stacked
       below them in the west. No macro is rotated.
     - Floorplan stage and its picture, and the floorplan check in CI.
   * - DR-7
     - high
     - Power via stacks stepped by one Metal2 pitch near a reserved Metal5
       track leave a quarter of the rails floating.
     - Each stack steps on Metal2 by 0, 0.42 or 0.84 um by its rail's phase.
       The grid stage checks that every rail reaches TopMetal1.
     - Grid stage with its rail check, and the conformance report on the
       placed and routed database.
   * - DR-8
     - medium
     - The latency table left out the output FIFO write cycle and a late
       synchronizer resolution.
     - The output crossing counts 9 core cycles. The planned total is within
       the bound of 42.
     - ``FIGURE latency_cycles`` of runs ``line_lag0`` and ``line_lag7``.
   * - DR-9
     - medium
     - A plain sustained run at the line rate reports 14.97 cycles per sample,
       because frames run back to back only with a standing backlog.
     - The workload preloads one sample and paces the streams with a fixed
       pattern of 7 and 8 converter cycles computed from the applied core
       period. Throughput is the output spacing while the backlog is held.
     - ``FIGURE cycles_per_sample`` of run ``workload``, held by the goal
       ``bench_cycles_per_sample``.
   * - DR-10
     - medium
     - The size ceiling of 62,000 cells lets the size check pass at up to
       93,000 cells.
     - No change to the ceiling. The estimate of 31,000 cells is held by the
       cell count at each synthesis and by the choice of LANES.
     - Cell count of the first synthesis in the run records.
   * - R-1
     - high
     - An echo at delay 700 shows at decimated lags 21 and 22, but the engine
       keeps lags 0 to 15 only, so delays from 512 up are unobservable.
     - Lag lines of 34 values and a programmable lag base b (0 to 18) for both
       sets, so blocks can cover lags 0 to 33.
     - Run ``subband``: a path at delay 700 with a sounding transmit, every
       word of a lag base 0 and a lag base 18 block against the model, the
       path at lags 21 and 22 at least 10 times every other lag and absent at
       lag base 0, then a block at lag base 18 with a dense transmit.
   * - R-2
     - high
     - A flush after a lost receive sample leaves the frame of the unpaired
       transmit sample in the core, and every later pair is shifted by one.
     - A flush and a converter reset discard every frame that has not joined
       its receive sample. Pairing restarts only after the core has
       acknowledged, by a four-phase handshake.
     - Runs ``pairing`` (a lost receive sample, a transmit valid with no
       partner) and ``reset_conv`` (reset 0, 3 and 7 cycles after a transmit
       sample at lag 7): every output after the break against a restarted
       model.
   * - R-3
     - high
     - An asynchronous assertion of the AXI reset clears AXI registers that
       feed core registers at an arbitrary time, so the core can take a
       partial write.
     - Both the core and the AXI reset assert and release on their own clock,
       so the clears are timed synchronous paths.
     - Run ``reset_axi``: writes cut at seven points whole or not at all,
       every configuration register after the reset, an access in the first
       cycle after it, the streams undisturbed; static timing of the reset
       paths in both modes.
   * - R-4
     - high
     - A core reset during a waiting statistics read hangs the bus, and an AXI
       reset lets the old read answer the next request.
     - The slave answers accepted requests with SLVERR while the core is in
       reset, and after an AXI reset keeps READY low until the core has
       finished the old request.
     - Runs ``reset_core`` (a waiting statistics read and a write offered as
       the reset falls both get SLVERR, an access in the first cycle after
       it) and ``reset_axi`` (a statistics read cut at four points, the next
       read returns its own register).
   * - R-5
     - medium
     - A delay written while the canceller is on moves its cluster at a block
       start without its coefficients, or the swap finds a half-filled window.
     - With the canceller on, a delay is held pending and applies only with
       the swap. A delay write while a swap is pending, or for a second
       cluster, gets SLVERR.
     - Run ``swap``: PENDING and DELAY reads, SLVERR for a second cluster
       and for delay, coefficient and swap writes while a swap is pending,
       every output against the model before and from the swap frame on.
   * - F-1
     - medium
     - The conformance report took a clock net for a leaf net as soon as one
       load was a register, SRAM clock pin or diode, so a trunk net that also
       drove one register left the clock-wire figure.
     - A net is above the leaf level whenever it drives a clock buffer,
       inverter or gate. Diodes and fill are ignored, and mixed nets are
       counted and printed.
     - ``make check-conformance-test``: ``tests/cases/conformance_mixed.def``
       must count 2, where the old rule counted 0. On the closure run the
       report lists 2 mixed nets.
   * - F-2
     - low
     - The clock tree script holds about 940 lines and 30 procedures, and its
       leaf trees over the fanout limit were not caught by the stage.
     - The stock tree builder builds every leaf tree under the taps and gate
       copies, with a buffer every 100 um. Roots still over eight loads are
       split by position, and the stage stops on any clock net over eight.
       The trunk, taps, gate copies and balance stay in the script. It was
       cut from 1,053 to 895 lines with an identical tree (procedures used
       once inlined), and then took the sizing of early leaf groups, which
       the stock builder does not do, for about 1,000 lines in all.
     - Clock tree stage line ``Clock nets: every driven net within 8 loads``,
       sign-off ``electrical`` (fanout) and ``clocks``, and ``gatesim`` on
       the final netlist, in the closure run.
   * - F-3
     - medium
     - The four coefficient SRAMs cross the east half as rows that no
       vertical layer passes, so nets between a lane band and the middle
       band detour round their west ends (1.81 times their Manhattan length
       at global route, on 105 of the worst 200 setup paths).
     - Timing repair at global route with sign-off's Liberty, wire values
       fitted to extraction and a 0.3 ns setup margin, then the ECO stage on
       extracted parasitics. One other arrangement, the coefficient SRAMs in
       pairs along the north and south edges (``SRAM_ARRANGEMENT = edges``),
       was placed three times. It overflowed at global route or failed in
       the clock tree stage, so the rows stay (record "Coefficient SRAM
       arrangement").
     - ``make sram-crossings`` and ``make correlation`` (record
       "Correlation"), sign-off ``slack`` in the closure run.
   * - E-1
     - medium
     - The specification tied the clear race to the cycle of the subtraction,
       which no port shows. A clear can commit after the subtraction and
       finish before the sample leaves on ``cv_out_*`` (at least 3.7 core
       cycles after the flag), so a STATUS read after the sample has left
       returns 0.
     - The Limiting flag section states the race in port terms: a clear that
       answers before the pair's transmit valid keeps the flag, one whose
       data handshake follows the sample's output removes it, and between
       them the outcome is free. A limited sample discarded by a flush may or
       may not set the flag.
     - Bench run ``regs`` on the patched copy: 112 clears offered 3 to 16
       AXI cycles after a limited pair's transmit valid, at 8 converter
       phases, with ``irq`` high in every trial. Run ``pairing``: flushes
       around limited pairs. Sign-off ``bench`` of ``sic_clip``.
   * - E-2
     - low
     - The converter reset row said that the restart sets no status bit, but
       a limited sample subtracted in the 2 to 3 core cycles before the core
       sees the reset sets ``CLIP``.
     - The row names ``PAIR_ERR`` and ``OVERFLOW`` and refers to the Limiting
       flag section for ``CLIP``.
     - Bench run ``reset_conv`` on the patched copy, with the reset swept 1
       to 24 converter cycles after a limited pair.
   * - E-3
     - low
     - The promise that ``irq`` shows every limited sample fails when a core
       reset clears the flag, or an AXI reset resets ``irq``, in the cycles
       after the flag is set.
     - The sentence excepts a core or an AXI reset.
     - Bench runs ``reset_core`` and ``reset_axi`` on the patched copy, each
       with ``CLIP`` set in mid-traffic and an access in the first cycle
       after the release.
   * - E-4
     - medium
     - Rewiring the D pins of ``irq_core``, ``irq_settle`` and
       ``ack_rdata[4]`` leaves 32 cells of release 1.2 with no live load.
       The sweep removes them, and the ``[frozen]`` placement check counts a
       removed cell, which the first configuration did not except.
     - The ECO's report lists the removed cells, and the ECO's configuration
       excepts them by name with their reason.
     - Sign-off ``frozen`` of ``sic_clip``.
   * - E-5
     - medium
     - The clock peers of a new flip-flop included the clock gates of its
       unit, whose clock nets have room (7 gates on
       ``clknet_leaf_1_clk_core_tap_4_out``) and lie closer than any leaf.
       A flip-flop hung there is clocked early and puts its wire under the
       clock layer rule.
     - The edit list takes only flip-flops as peers, and the ECO joins the
       nearest net with room that drives only register or SRAM clock pins.
     - The conformance report (clock wire below Metal4), the clock tree check
       and sign-off ``clocks`` on the ECO's database.
   * - E-6
     - medium
     - Without the bench and model patch, release 1.2's bench fails on the
       patched RTL (``regs`` reads IRQ_EN as 0x1F, the model's STATUS word
       has 4 bits).
     - The bench patch widens the model's STATUS and IRQ_EN and adds the
       ``CLIP`` cases.
     - Sign-off ``bench`` of ``sic_clip`` in CI.
   * - E-7
     - low
     - The edit list's simulation read a tie-high cell as the integer 1, so a
       constant one was 0 in all but one bit of each random word. No changed
       cone of this patch holds a tie cell.
     - A constant one is the all-ones word.
     - Sign-off ``equiv`` of ``sic_clip``.
   * - S-1
     - high
     - The plan's points counted free area alone. A padded flip-flop needs 37
       free sites in a row, and 23 of the first 28 points had no such gap
       within 15 um. A trial legalization moved 26 of the 28 spare
       flip-flops more than 10 um (c04 by 112 um), and 38 flip-flops of the
       groups lay over 150 um from every spare flip-flop (worst
       ``u_datapath.u_subtract.smp_subband[3]``, 197 um). The legalizer also
       finds few of the gaps that exist and rejects cells under a supply via
       stack.
     - The ECO places every spare itself, widest first, at the free place
       nearest its point that keeps the padding and the via stacks clear,
       and the placement check judges it. The plan finds each spare
       flip-flop's place by the same search. Gates are judged against a
       reach of 180 um, and spare flip-flops against one of 300 um, set by
       the period since a new bit makes paths of its own. The ECO stops if
       any flip-flop of the groups lies beyond either.
     - The ECO's reach lines (farthest distance to a spare of each kind) and
       its placement check, in the spare ECO run.
   * - S-2
     - high
     - Sign-off's ``clock_tree`` item counts every added flip-flop, even one
       whose clock is tied: a trial gave ``fail clock_tree: 28 changes:
       spare_c01_flop_0 (added)``.
     - ``signoff/sic_spare.toml`` excepts ``spare_c*_flop_0``, with the
       reason.
     - Sign-off ``frozen`` of ``sic_spare``.
   * - S-3
     - medium
     - A spare flip-flop that a fix uses but does not stitch fails the scan
       check (``1 scan flip-flops on no chain``), while the plan gave the new
       bit only a clock.
     - The plan states that the fix joins SCE to the nearest scan enable net
       below 8 loads (540 of 1,287 have room) and stitches the flip-flop
       into a chain in front of a base flip-flop of its clock. The scan check
       passes a tied, unloaded spare and fails any other flip-flop off the
       chains.
     - ``make check-scan-test`` (cases ``scan_chains_spare`` and
       ``scan_chains_spare_used``), and the scan check on the spare
       database.
   * - S-4
     - medium
     - The AXI slave, which holds the ``irq`` register, was in no group: its
       87 flip-flops lay over 150 um from every spare ``nand2`` and spare
       flip-flop (``u_axi.irq``, 187 um).
     - The group ``u_axi.`` joins the cover.
     - The ECO's reach lines, which cover the AXI slave's flip-flops.
   * - S-5
     - low
     - Sign-off left the 56 diodes out of ``cells_added`` (392 for 448
       spares), so a goal of 448 would have let 56 unplanned cells pass.
     - The goal is the plan's count less its diodes, and the ECO reports
       each diode that antenna repair adds, with its net.
     - Sign-off ``goals`` of ``sic_spare``.
   * - S-6
     - low
     - The plan said its slack table had no derate, but the constraints set
       the 5% OCV derate (register file, least slack 0.484 ns derated and
       0.969 ns without).
     - The table is stated as derated, and the detour cost is derated too.
     - ``make spare-plan``.
   * - S-7
     - low
     - A dont_touch spare cannot be rewired: ``ODB-0370`` on disconnecting
       ``spare_c01_nand2_0/A``.
     - The plan states that a fix clears dont_touch on each spare that it
       uses before it cuts the tie.
     - The next release's metal-only fix.
   * - M-1
     - high
     - With the bench patch still empty, no case checked the new behaviour.
       Every existing run writes STATUS before RELEASE, so ``BLOCK_DONE`` is
       already clear at the release. The 12 runs passed on the patched RTL and
       also with ``eco/release_clear.patch`` reversed, and sign-off's
       ``equiv`` only ties the layout to the patched synthesis.
     - ``eco/release_clear_bench.patch`` makes the model's release clear
       ``BLOCK_DONE`` and adds the release cases to ``regs``, ``readback``,
       ``reset_core``, ``reset_axi`` and ``reset_conv``.
     - Those five runs fail on the release 1.4 RTL (for example ``regs``:
       ``read 008: 0000001f, expected 0000001e``) and pass on release 1.5.
       Sign-off ``bench``, ``gatesim`` and ``mutants`` of ``sic_metal`` in CI.
   * - M-2
     - low
     - The used spare mux lost its dont_touch, and the fix script restored
       it only on the cells and nets that it had lifted for the hold.
     - The script sets dont_touch on the used mux again after the route.
     - The fix's report (``6_1_edit.rpt``).
   * - M-3
     - low
     - The path report did not time the new path: its ``rb_release`` row
       gave another endpoint, and the mux row read "no timed path" on both
       databases, so it passed with the fix missing.
     - ``make metal-paths`` reports ``rb_release`` to STATUS[0] on its own,
       and stops if the mux or that path has no timed path once the mux's
       output is joined.
     - ``make metal-paths`` (record Metal-only fix).
   * - M-4
     - low
     - The plan gave ``rb_release`` as 95 um from ``_57703_`` (58 um; 95 um is
       the mux's distance), every net as under 200 um (``rb_release`` is 208
       um) and both diodes within 25 um of the mux (21 and 26 um).
     - The plan's figures are corrected.
     -
   * - M-5
     - low
     - The release cases reach a release that meets a block end in the same
       core cycle, and a one-cycle ``BLOCK_DONE``, only on one phase of the
       engine, and the bench does not require that they are reached. A change
       of timing could stop reaching them without a failure.
     - None in this release. The counts of each case are printed in the
       ``readback`` log.
     - Listed under Known limits.
   * - M-6
     - low
     - The fix routes 1.8 um of Metal1 on ``spare_c07_low_1``, where the base
       routes signals from Metal2 up.
     - None needed: the kit allows Metal1 routing, and sign-off ``drc`` and
       ``routing`` pass.
     - Sign-off ``drc`` of ``sic_metal``.
   * - R16-1
     - medium
     - With a 5 ns route on the core's copy of the converter reset (inside the
       8.695 ns crossing bound), the core took the cleared converter pointers
       one edge before the copy fell: ``out_full`` with ``out_push`` high, and
       ``rx_pop`` of a stale entry with ``link_down`` low. In 3,000 converter
       resets this happened 1,729 times, and ``a_out_room`` failed 15 times.
       The converter side cleared its pointers at the reset's edge, with no
       clock stage.
     - Each domain resets its side of the FIFOs two of its own cycles after
       its copy of the other domain's reset falls, and makes no pointer clear
       while the other side is in reset.
     - The same sweep with a 5 ns and an 8.5 ns route on the copy: 0 of 3,000
       resets each. The sweep bench is not kept in the project.
   * - R16-2
     - low
     - At a core reset the core side cleared its pointers one core cycle after
       the net that the converter's copy samples, the same as the crossing
       bound, so a late copy could let the output FIFO reader take a stale
       entry. Release 1.5 has the same order. Found by reasoning.
     - The core side resets two core cycles after the copy (``sic_link``).
     - Plan, section Flush handshake.
   * - R16-3
     - low
     - The plan named ``eco/release_1_6_bench.patch`` before it existed, the
       CI target ``release-bench-test`` was not defined, and six statements of
       the plan's new text were not true of the RTL (the clear stages, the
       wait of a push, the clock gate enable of the block end).
     - The bench patch and the target are added, and the statements are
       corrected.
     - ``make release-bench-test`` in CI.
