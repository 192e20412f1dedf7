Release 1.6
===========

Release 1.6 mends four faults of release 1.5 (design plan, section Release
1.6) and is a new run of the whole flow on the frozen sources with the patches
of releases 1.3, 1.5 and 1.6, followed by the spare stage of release 1.4 with
a plan of its own. It is signed off: ``make signoff`` from a clean clone at
6a94f2e ended SIGNOFF PASS (section Sign-off).

Mends and bench
---------------

The bench cases were written from the interface specification apart from the
RTL. ``make release-bench-test`` applies every patch but
``eco/release_1_6.patch`` and expects the runs that hold the cases to fail:

.. code-block:: text

   FAIL test=reset_axi   ERROR: AXI reset over a write to 00c that was presented and not taken: 014 reads 12345678, expected 00004000
   FAIL test=reset_conv  %Error: sic_datapath.sv:329: Assertion failed in sic_tb.dut.u_datapath.a_out_room
   FAIL test=readback    ERROR: RELEASE 158 AXI cycles after the last pair of a block: STATUS matches only a block end tied with a write
   FAIL test=subband     ERROR: block 19, receive lags 0 and 7 in turn: R1[0] = 2039336 + j0, expected 4000000 + j0
   8 passed, 4 failed
   release-bench-test: the runs with release 1.6 cases fail and the rest pass, PASS

With the bench patch left out the target fails (4 verdicts wrong). On release
1.6 all 12 runs pass, with 14.00 core cycles a sample and a worst latency of
31.82 core cycles, the same as release 1.5.

A first version of the bench added four runs. Sign-off's design check allows
twelve and failed (``bench/runs: 16 runs (at most 12)``), so the cases now run
at the ends of reset_axi, reset_conv, readback and subband.

The review of the mends (design review, R16-1 to R16-3) found that the first
FIFO mend held only without route delay: with 5 ns on the core's copy of the
converter reset, a sweep bench of 3,000 converter resets saw the core take a
cleared pointer 1,729 times and ``a_out_room`` fail 15 times. With the FIFO
resets two cycles after the copies and no clear while the other side is in
reset, the same sweep at 5 ns and 8.5 ns saw none. That sweep bench is not
kept in the project.

Sign-off's mutants passed (2 of 2 items) with survivors 23, 24, 25, 93 and 96.
Survivors 24, 93 and 96 change only what an SRAM shows while it writes or idles.
Survivor 23 inverts a bit of ``u_rx_image.credit`` as it counts down. A larger
count only lets the next receive sample wait in the one-sample register ahead
of its frame, and samples are still taken in order. Survivor 25 keeps
``u_sync_conv_reset.q`` out of the core reset, which delays the core side's
FIFO reset by a cycle inside a core reset. These are argued, and no proof was
run.

Global route
------------

The first trial of the flow on release 1.6's netlist (development cache, at
99ee908) stopped at global route::

   Global route: overflow 87 after 759 s

The leaf stage's route had already left 323. The report put 60 of the 87 on
eight nets that the router took straight across a coefficient SRAM row
(capacity 0, for example ``_14745_`` from (1,327, 465) to (1,332, 775) um
across ``u_bank_a_lo``), and the rest at the west mouths of the channels
between the rows, where the nets that go round the rows meet. Release 1.2's
placement had the same count of nets across the rows at placement (464 with
every pin over 100 um east of a row's west end), and routed with 0 overflow
after 17 extra iterations, so the new netlist's placement only tipped the same
channels over. Global route now keeps more Metal2 and Metal3 tracks
(adjustments 0.55 and 0.4, from 0.65 and 0.5). The leaf stage then routed with
0 overflow after 38 iterations, and the stage's own route with 0 after 55 s.

Route and repair
----------------

With 0 overflow at global route, the trial at b4065e4 routed with 0
violations but left one antenna net after its three diode rounds::

   Detailed route: 0 violations, 1 antenna nets
   Net: net11770
     Pin:   u_datapath.u_coef.u_bank_a_hi.u_macro/A_DIN[39] (RM_IHPSG13_1P_64x64_c2_bm_bist)
       Layer: Metal2 ... Cumulative area ratio:  260.00 ... Required ratio:  200.00 (Cumulative area) (VIOLATED)

Rows stop 30 um short of every SRAM, so the three diodes stood 34 um below the
pin and joined the pin's 35 um of Metal2 only through Metal3. A jumper pass
(``repair_antennas -jumper_only``) on that database changed nothing. A buffer
of its own, beyond the halo and in line with the pin, left 0 antenna nets and
0 violations, so the route stage now does this for any SRAM pin that its diode
rounds leave over the ratio. Its first version ran the buffers' global route
with the trunk nets held, and the router then stopped on the three clock port
nets (``DRT-0222``, pin ``clk_core`` not visited by any guide). The trunk nets
are now released for that global route, as in the repair stage.

At 4ac5856 the route stage ended with 0 violations and 0 antenna nets. The
repair stage read the routed database and stopped in its first setup repair::

   Routed database, slow corner: WNS -0.301 ns, TNS -0.526 ns, worst hold slack 0.124 ns
   Routed database, fast corner: WNS 3.386 ns, TNS 0.000 ns, worst hold slack 0.003 ns
   Routed database: 0 slew, 7 capacitance and 0 fanout violators
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The seven capacitance violators are outputs of ``u_bank_b_hi``, and the four
setup endpoints are in the MAC lanes. The repair stage stopped the same way on
the route database of b4065e4, which has no antenna buffer, so the buffer is
not the cause. With the setup repair's debug output on, its first phase went
through nine passes of ``Worsened after changes: WNS (-0.060 -> -0.060)``,
each undone, and ``GRT-0703`` came at the end of that phase, so the incremental
global route may fail as a change is undone. With ``-skip_buffer_removal`` on
the setup repair the same database passed that point: round 1's setup repair
took the worst slack from -0.301 to -0.060 ns (placement estimate for the
changed nets) and went on to route its 44 changed nets. On extraction round 1
ended at -0.172 ns setup (slow) and +0.002 ns hold (fast), with 5 capacitance
violators, and round 2 began. The repair stage now runs so. Its log showed
three rounds, the last setup repair ending at -0.115 ns on its estimate with
two endpoints left, both in lane 2; the trial was stopped before its final
figures.

Rows south of C2
----------------

The paths left negative after repair at global route (-0.143 ns) and on the
routed database all run from ``u_coef.coef_word[37]`` into lane 2's
``part_low`` registers. On the trial's global route database their cells
changed sides of C2 twice: ``_51025_`` (``sg13g2_o21ai_1``) at (1,424, 200) um
north of C2 drove ``_51026_`` at (1,424, 57) um south of it, and
``_51080_`` (``sg13g2_xnor2_1``) at (1,453, 61) um drove ``_51081_`` at
(1,450, 193) um. C2 spans x 1,048 to 1,832 um, so each of these nets went round
its west end, with a repeater at x 1,011 um: 1.17 to 1.20 ns on each weak
driver (slew 1.37 to 1.46 ns) and 0.52 ns on each repeater. Placement had put
about 800 cells (9,774 um2) of lanes 0 and 2 into the rows south of C2, which
face C2's pinless side. The clock trunk turns north at x 924 um and the scan
ports enter at x 921 to 944 um, so nothing needs those rows. The floorplan now
blocks them for placement, from C2's halo to the core's east edge.

With the blockage, the placement after the tree read 0.457 ns of setup slack
(0.538 before), and global route at 0.4 on Metal3 left an overflow of 16, all
in the middle band at x 1,123 to 1,130 um (3 on Metal3, 13 on Metal5). Routes
of that leaf database at other adjustments gave 6 with 0.10 on Metal4 and
Metal5, and 0 with 0.35 on Metal3 (52 s), with or without 0.10 above. Global
route now keeps 0.35 on Metal3.

The seven capacitance violators of the routed database are outputs of
``u_bank_b_hi`` (``A_DOUT[4]``, ``[6]``, ``[41]`` to ``[43]``, ``[49]``,
``[52]``), each driving one repeater 235 to 272 um away. On the global route
estimate those nets already read 0.055 to 0.069 pF against the pins' 0.06 pF,
and on the repair stage's extraction up to 0.09 pF. The repair stage's
``repair_design`` added one buffer and left them. Global route now repairs
capacitance with a 30% margin, and the repair stage mends capacitance misses
as it mends slew misses: the SRAM has no stronger cell, so a buffer beside the
pin takes the routed wire.

Spare plan
----------

The spare stage read release 1.4's plan and stopped::

   Error: spares.tcl, 339 1129 flip-flop and kind pairs lie beyond the reach of a spare

That plan was made on release 1.3's placement. It stays locked and unchanged,
and release 1.6 takes ``eco/spare_plan_1_6.json``, written by ``make
spare-plan`` from its routed database before the spares. At the point radius
of 165 um the stage stopped again, on one pair 0.78 um beyond the 180 um
reach (``u_axi.s_axi_rdata[24]``, a buf2 of cluster c02, whose cells spread up
to 24 um about their point). At 160 um the plan has the same 23 clusters
(460 cells, 5,258 um2), and the stage's reach check passed with the farthest
gate at 178.20 um and the farthest spare flip-flop at 227.22 um.

``make spare-reach`` on the layout of bd51832 (23 unused spare muxes, reach
180 um) found every flip-flop of the planned units within reach of one:

.. code-block:: text

   reach: u_axi                           87 flip-flops,    87 within reach, farthest  149 um
   reach: u_datapath.u_seq               109 flip-flops,   109 within reach, farthest  166 um
   reach: u_datapath.u_subtract          170 flip-flops,   170 within reach, farthest  159 um
   reach: u_fifo_out                     150 flip-flops,   150 within reach, farthest  118 um
   reach: u_fifo_rx                      286 flip-flops,   286 within reach, farthest  157 um
   reach: u_fifo_tx                      254 flip-flops,   254 within reach, farthest  150 um
   reach: u_pairing                      108 flip-flops,   108 within reach, farthest  163 um
   reach: u_regs                         273 flip-flops,   273 within reach, farthest  168 um

The statistics engine, the MAC array, the history and the tap windows stay
outside the cover, as in release 1.4.

Leaf clock nets
---------------

The run at bd51832 failed sign-off's clock-pin slew at the typical corner on
two leaf nets::

   fail slew/func/typ_1p20V_25C: 251.7 ps (at most 150), u_datapath.u_subtract.head[12]$_DFF_P_/CLK; 10 of 7796 pins over

The tree builder had put ``clkbuf_2_3_0_u_datapath.u_subtract.head_clk_split2``
in the middle band south of C3, with its four registers north of it, so its
net ran round C3's west end. The leaf stage sizes drivers on one global route
of the tree database, and that route read the second net,
``clknet_4_8__leaf_clk_core_tap_3_out_regs``, at 0.164 ns at the slow
corner. A fresh route of the stage's own output read it at 0.317 ns, and
extraction at 0.192 ns typical. A changed cell moves its neighbours' routes,
and this net, whose registers lie by C3's west end, then took a detour.

The flow now mends both causes:

- The leaf stage gives loads on the far side of an SRAM from their driver a
  copy of the driver on the same input net, where the leaf net would
  otherwise run round the SRAM's end and back for more than 100 um
  (``CLOCK_LEAF_DETOUR``). A driver on the far side of an SRAM from all its
  loads moves to their centre. Both settle on free Metal4 columns with the
  flow's ``place_pin_columns``.
- The leaf stage routes and sizes up to three times (``CLOCK_LEAF_ROUNDS``).
- The global route stage sizes any leaf driver that is still over the bound
  after its repairs, and routes the changed nets incrementally. The leaf
  stage's own rounds were not enough. In the run at 3a9e473 they left
  ``clknet_4_8__leaf_clk_core_tap_3_out_regs`` at ``sg13g2_buf_2``, since
  a second route within one session does not give the route of a fresh one.
  After the repairs at global route the net took the detour again, and
  sign-off read 149.93 ps on it.
- The bound is 0.20 ns at the slow corner. On the leaf database of the run at
  bd51832, extraction at the typical corner read 0.45 to 0.72 of global
  route's estimate on 903 of the 904 clock nets over 0.1 ns, and 0.83 on the
  net round C3.

On the tree database, unchanged since bd51832, the leaf stage copied
``clkbuf_1_1__f_u_datapath.u_subtract.head_clk_split3`` for the one register
north of C0, moved the three ``head_clk_split2`` drivers across C3 (the
first from (1,261.0, 790.0) to (1,140.0, 933.7) um) and sized three drivers.
After the repairs at global route it sized one more::

   Leaf driver clkbuf_4_8__f_clk_core_tap_3_out_regs: sg13g2_buf_2 to sg13g2_buf_4, 0.300 to 0.167 ns at its loads on clknet_4_8__leaf_clk_core_tap_3_out_regs

Global route then read +0.385 ns of setup slack at the slow corner with
overflow 0 (+0.422 ns at bd51832).

.. list-table::
   :header-rows: 1

   * - Worst register clock pin, typical corner, sign-off
     - bd51832
     - 3a9e473
     - 6a94f2e
   * - Slew (ps, at most 150)
     - 251.7
     - 149.93
     - 120.41
   * - Pins over
     - 10 of 7,796
     - 0
     - 0
   * - Pin
     - ``u_subtract.head[12]``
     - ``u_bank_b_hi.rdata[0]``
     - ``u_subtract.head[89]``

Three nets above the leaf level stay over the bound at ``sg13g2_buf_8`` on
the leaf stage's estimate (0.205 to 0.273 ns at the slow corner). Two lead to
the moved and copied drivers, and ``clknet_1_1_0_clk_core_tap_17_out`` feeds
two clock gates and a delay buffer up to 540 um apart, as it did at bd51832.
They feed buffers and clock gates, where sign-off does not judge slew.

Sign-off
--------

``make signoff`` from a clean clone at 6a94f2e, with an empty cache and an
empty HOME, took 105 minutes at four threads, beside a second clean run::

   SIGNOFF PASS sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - bd51832
     - 6a94f2e
   * - Verdict
     - FAIL (clocks, gatesim)
     - PASS
   * - Setup slack, func, slow (ns)
     - +0.290
     - +0.395
   * - Hold slack, fast (ns)
     - +0.043
     - +0.041
   * - Power (mW)
     - 51.32
     - 51.28
   * - Standard-cell area (um2)
     - 936,991
     - 936,851
   * - IR drop
     - 0.21%
     - 0.19%
   * - Clock skew, sign-off (ns)
     - 0.388
     - 0.418
   * - Clock-pin slew, typical (ps)
     - 251.7
     - 120.41
   * - Placed cells
     - 51,688
     - 51,693

The own clock-tree check read 2.40 ns of insertion and 0.52 ns of skew on the
flow's extraction. The repair stage had read +0.394 ns and +0.028 ns on the
routed database and ended at +0.394 ns and +0.041 ns. Detailed route took three
diode rounds and left 0 violations and 0 antenna nets.

The clean run at d1e7f29 (the leaf stage of 3a9e473, without the last
sizing after the repairs at global route) also ended SIGNOFF PASS with the
own checks 6 of 6, at +0.414 ns and +0.050 ns, but with 149.93 ps of clock
slew against 150. Its layout is not the release.

At bd51832 the gate simulation failed ``reset_axi`` at seeds 1 to 3 on both
netlists. The bench compared a shadow coefficient word that nothing had
written since power-up with the model's placeholder, and ignored the model's
known flag. From 7514768 the bench patch writes such a word first. Seed 1
with random initial values stops at 4 ns on the assertion ``a_whole_sample``,
before the reset at the port reaches the mixer's synchronized reset; sign-off's
runs do not start from random values, so no check sees it.

``make spare-views-timing`` timed the release's views (flow's extraction,
sign-off's cell Liberty) on the layout of 6a94f2e. Every port path kept slack
at every corner; the least were 4.927 ns of setup (AXI inputs, slow) and
0.060 ns of hold (AXI inputs, fast). On the whole block it read 0.395 ns of
setup at the slow corner, as sign-off did, and 0.023 ns of hold at the fast
corner, where sign-off read 0.041 ns. ``make spare-reach`` on the same layout
found every flip-flop of the eight planned units within 180 um of an unused
spare mux.

.. code-block:: text

   views-timing: slow setup slack, converter inputs 6.544, converter outputs 7.353, AXI inputs 4.927, AXI outputs 7.270, irq 7.506, clk_core to clk_axi 2.949, clk_axi to clk_core 2.121 ns
   views-timing: fast hold slack, converter inputs 0.087, converter outputs 0.136, AXI inputs 0.060, AXI outputs 0.160, irq 0.172, clk_core to clk_axi 0.203, clk_axi to clk_core 0.250 ns
Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - Trial, development cache, four threads
     - 99ee908
     - Global route overflow 87 (323 at the leaf stage), stopped
   * - Trial, global route again
     - b4065e4
     - Overflow 0; after repair at global route -0.143 ns setup (release 1.2's
       run: +0.416); route 0 violations, 1 antenna net, stopped
   * - Trial, route again
     - bb49b07
     - Router stopped on the clock port nets (``DRT-0222``)
   * - Trial, route again
     - 4ac5856
     - Route 0 violations, 0 antenna nets; repair stage stopped (``GRT-0703``)
   * - Repair stage on b4065e4's route database
     - 4ac5856
     - Stopped (``GRT-0703``) in the same place
   * - ``make signoff`` from a clean clone and an empty cache, empty HOME
     - 4ac5856
     - Stopped in the repair stage with ``GRT-0703`` after 83 minutes (exit 2);
       its synthesized netlist and route database are byte for byte the
       trial's
   * - CI on a clean clone, empty HOME
     - b4065e4, bb49b07
     - 13 of 14 (the reset X self-test, since mended), then 14 of 14 in 11.5 min
   * - CI on a clean clone, empty HOME
     - 5b19fb3, 3cec9eb
     - Sign-off refused two lists of open items (tb/pending, since removed),
       then 14 of 14 in 10.3 min
   * - Trial, development cache, from the floorplan
     - 3432c39
     - Tree stage +0.457 ns; global route overflow 16 in the middle band,
       stopped
   * - Global route of the trial's leaf database, three settings
     - 3432c39
     - Overflow 6 with 0.10 above Metal3; 0 with 0.35 on Metal3
   * - ``make signoff`` from a clean clone and an empty cache, empty HOME
     - 44d37d9
     - Global route +0.422 ns (slow) and 0 overflow; route 0 violations and
       0 antenna nets; repair stage +0.292 ns setup, +0.043 ns hold; stopped in
       the spare stage (1,129 pairs beyond reach). Its clock pass was stopped
       by hand once and resumed from the stages already built
   * - The same clone, resumed
     - d4abd6e
     - Spare stage stopped on one pair 0.78 um beyond reach
   * - The same clone, resumed
     - bd51832
     - SIGNOFF FAIL: 27 passed, ``clocks`` and ``gatesim`` failed; own checks
       6 of 6
   * - ``make signoff`` from a clean clone and an empty cache, empty HOME
     - bd51832
     - SIGNOFF FAIL, the same checks and the same 97 figures as the resumed
       clone but the RTL simulation time; own checks 6 of 6; 95 minutes
   * - ``signoff run --only gatesim`` on that layout, bench of 7514768
     - 7514768
     - 24 of 24 items passed
   * - CI on a clean clone, empty HOME
     - 3432c39, bd51832
     - 14 of 14, in 11 minutes each
   * - Trial, development cache, from the tree database of bd51832
     - 3a9e473
     - Leaf stage: 1 copy, 3 moves, 3 sizings; global route +0.385 ns and
       overflow 0; on the spare layout sign-off passed every check but
       ``clocks``, whose only failing item asked for the pending row's
       removal (149.93 ps), and ``record`` (run without ``--record``); own
       checks 6 of 6
   * - ``make signoff`` from a clean clone and an empty cache, empty HOME
     - 3a9e473
     - Stopped by hand in synthesis, since its pending row would fail
   * - ``make signoff`` from a clean clone and an empty cache, empty HOME
     - d1e7f29
     - SIGNOFF PASS, own checks 6 of 6, 149.93 ps of clock slew; 94 minutes
   * - Trial, development cache, global route stage
     - 6a94f2e
     - Sized ``clkbuf_4_8__f_clk_core_tap_3_out_regs`` after the repairs
       (0.300 to 0.167 ns); +0.385 ns, overflow 0
   * - ``make signoff`` from a clean clone and an empty cache, empty HOME
     - 6a94f2e
     - SIGNOFF PASS, own checks 6 of 6, 120.41 ps of clock slew; 105
       minutes beside the run at d1e7f29
   * - Leaf and global route stages on that run's tree database, the leaf
       sizing in one procedure
     - 7932c18
     - ``5_1_leaf.odb`` and ``5_1_grt.odb`` byte for byte the same as the run
       at 6a94f2e
   * - CI on a clean clone, empty HOME
     - 364ef65
     - 14 of 14

Four earlier ``make signoff`` runs from clean clones (99ee908, e8821fd, b4065e4
and bb49b07) were stopped by hand once the trial had shown the stage at which each
would stop.

The power estimate on the tree database of the runs from 3432c39 is 49.47 mW
(49.38 mW on the first trial's, 50.05 mW on release 1.2's; typical corner,
placement parasitics). Sign-off measured 51.32 mW on the routed layout at
bd51832.

Not run
-------

A ``make signoff`` at the last commit. Since 6a94f2e the tree has changed
in its documents, its sign-off record and the form of the leaf sizing, whose
two stages wrote the same databases as the signed-off run. No check judges
clock slew at the inputs of tree buffers and clock gates.
