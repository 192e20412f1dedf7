Release 1.6
===========

Release 1.6 mends four faults of release 1.5 (design plan, section Release
1.6) and is a new run of the whole flow on the frozen sources with the patches
of releases 1.3, 1.5 and 1.6, followed by the spare stage of release 1.4 with
a plan of its own. It is not signed off: its layout reaches sign-off, which
fails on the clock-pin slew of two leaf nets (and, at bd51832, on a bench fault
in the gate simulation).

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

Sign-off
--------

``make signoff`` from a clean clone at bd51832 reached sign-off in 95
minutes, and a clone resumed at that commit from earlier stages gave the same
figures::

   SIGNOFF FAIL sic (not signed off): 27 passed; failed: gatesim, clocks
   fail slew/func/typ_1p20V_25C: 251.7 ps (at most 150), u_datapath.u_subtract.head[12]$_DFF_P_/CLK; 10 of 7796 pins over
   fail final/test=reset_axi: fails from seed1, seed2, seed3: ... AXI reset -1 cycles after a write to 4a4 left 0052d3cd, neither f5baa662 nor 1a55498d

Its figures: setup slack +0.290 ns (func, slow), hold slack +0.043 ns (fast),
power 51.32 mW, 936,991 um2 of standard cells, IR drop 0.21%, 0 DRC
violations, LVS clean, clock skew 0.388 ns. The six own checks passed on the
same layout (clock tree 2.36 ns and 0.49 ns on the flow's extraction). The
repair stage had read +0.296 ns and +0.027 ns on the routed database and
ended at +0.292 ns and +0.043 ns after one round.

``make spare-views-timing`` timed the release's views (flow's extraction,
sign-off's cell Liberty) on the same layout. Every port path kept slack at
every corner; the least were 4.908 ns of setup (AXI inputs, slow) and
0.059 ns of hold (AXI inputs, fast). On the whole block it read 0.290 ns of
setup at the slow corner, as sign-off did, and 0.026 ns of hold at the fast
corner, where sign-off read 0.043 ns.

.. code-block:: text

   views-timing: slow setup slack, converter inputs 6.406, converter outputs 7.343, AXI inputs 4.908, AXI outputs 7.272, irq 7.483, clk_core to clk_axi 2.958, clk_axi to clk_core 2.145 ns
   views-timing: fast hold slack, converter inputs 0.087, converter outputs 0.139, AXI inputs 0.059, AXI outputs 0.158, irq 0.177, clk_core to clk_axi 0.224, clk_axi to clk_core 0.253 ns

Clock slew. The ten pins are on two leaf nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Pins
     - Slew, typical, sign-off (ps)
     - Slew, slow, flow's extraction (ns)
   * - ``clknet_2_3_0_u_datapath.u_subtract.head_clk_split2``
     - ``sg13g2_buf_4`` at (1,261, 790) um
     - 4
     - 246 to 252
     - 0.349 to 0.354
   * - ``clknet_4_8__leaf_clk_core_tap_3_out_regs``
     - ``sg13g2_buf_2`` at (1,024, 930) um
     - 6
     - 191 to 192
     - 0.318 to 0.319

The first driver sits in the middle band, south of C3, and its four registers
lie north of it at y 922 to 945 um, so its net goes round C3's west end with
0.16 pF of wire. The second net's registers lie within 140 um of their driver,
but the net has 0.08 pF of wire. The leaf stage had sized neither, since
global route's estimate put both under 0.21 ns at the slow corner. With the
drivers replaced on sign-off's typical parasitics (a trial, not a run of the
flow), ``sg13g2_buf_4`` takes the second net under 0.12 ns, but
``sg13g2_buf_16`` leaves the first at 0.173 to 0.180 ns. That driver must
move north of C3, with the trunk net that feeds it routed again, which the
repair stage cannot do, since it holds the trunk nets. The fix belongs in the
tree or leaf stage. On the tree database, 27 of the 1,581 leaf drivers lie
more than 90 um (Manhattan) from the centre of their sinks' box, the first
net's at 260 um the farthest, because the tree builder places them along its
own tree from the root; a rule that moves them must keep their input nets on
the clock layers and their pins on free Metal4 tracks.

Global route's estimate explains the leaf stage's miss: on the tree database
of the run at bd51832 it gave the first net 0.115 pF and 0.203 ns and the
second 0.048 pF and 0.164 ns at the slow corner, against 0.173 pF and
0.098 pF on the flow's extraction of the routed layout. A trial session on
that tree database (a script outside the project, not a stage of the flow)
moved the first driver to the centre of its registers' box, at (1,144.8,
933.7) um, and settled it with the flow's ``place_pin_columns``: 0 trunk pins
without a free Metal4 track, overflow 0 on a new global route, and on that
route's estimate 0.047 pF and 0.099 ns on the leaf net, while its input net,
a trunk net on the clock layers driven by a ``sg13g2_buf_8``, took 0.183 pF
and 0.186 ns at the two buffer inputs it feeds. Neither route nor extraction
ran on it.

Gate simulation. ``reset_axi`` failed at seeds 1 to 3 on both netlists and
passed from all-ones. The RTL bench fails the same way with random initial
values (seeds 2 and 3): a probe showed no write taken, and the read of 4a4
returning ``000adcb0``, the contents of a shadow coefficient word that
nothing had written since power-up. The test compared it with the model's
placeholder and did not use the model's known flag. From 7514768 the bench
patch writes such a word before the cut writes, and sign-off's gate
simulation with it passed 24 of 24 items on the layout of bd51832. Seed 1 with random initial
values stops at 4 ns on the assertion ``a_whole_sample``, before the
reset at the port reaches the mixer's synchronized reset; sign-off's runs do
not start from random values, so no check sees it.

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

Four earlier ``make signoff`` runs from clean clones (99ee908, e8821fd, b4065e4
and bb49b07) were stopped by hand once the trial had shown the stage at which each
would stop.

The power estimate on the tree database of the runs from 3432c39 is 49.47 mW
(49.38 mW on the first trial's, 50.05 mW on release 1.2's; typical corner,
placement parasitics). Sign-off measured 51.32 mW on the routed layout at
bd51832.

Not run
-------

A layout with the two clock nets mended, and so a release 1.6 layout that
passes sign-off. A full sign-off with the mended bench (only its gate
simulation ran, at 7514768). The integration notes still give
release 1.4's figures, although release 1.6's views were built and timed.
