Release 1.6
===========

Release 1.6 mends four faults of release 1.5 (design plan, section Release
1.6) and is a new run of the whole flow on the frozen sources with the patches
of releases 1.3, 1.5 and 1.6, followed by the spare stage of release 1.4 with
its committed plan. It is not signed off: the flow stops in its repair stage,
before any layout reaches sign-off.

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

Four earlier ``make signoff`` runs from clean clones (99ee908, e8821fd, b4065e4
and bb49b07) were stopped by hand once the trial had shown the stage at which each
would stop.

The power estimate on the trial's tree database is 49.38 mW against 50.05 mW
for release 1.2's tree database in the same estimate (typical corner,
placement parasitics). The routed database before repair and spares has
937,693 um2 of standard cells.

Not run
-------

The rest of the repair stage with buffer removal left out, a ``make signoff``
with it, and so sign-off of any release 1.6 layout, the own checks on it, its
views, the spare stage on it and the reach of its spares.

