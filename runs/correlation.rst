Estimate-to-extraction correlation
==================================

On the first full pass the worst setup endpoint
(``u_datapath.u_mac.g_lane[2].u_lane.part_low[23]``, launched from
``u_datapath.u_coef.coef_word``) had +0.047 ns of slack at global route,
-0.607 ns on the flow's own extraction and -0.387 ns at sign-off. This record
gives the causes, measured on the databases and parasitics of that pass
(``build/pnr`` and the sign-off output of the whole run), and the settings
proposed from them. No flow setting was changed.

Flow extraction against sign-off
--------------------------------

The two extractions are the same. Sign-off's slow SPEF holds exactly the
values of the flow's ``final_typ.spef`` and declares ``*C_UNIT 1.12 PF``.
The flow's ``final_slow.spef`` holds the same values multiplied by 1.12. Per
net, total capacitance and resistance agree to the last digit on all 58,943
nets. Sign-off sets the via resistances to the kit's values (Via1 to Via4
20 ohm) before it extracts, while ``final.odb`` holds the 2 ohm that
``setRC.tcl`` writes into the technology. The resistance fit below still
finds 20 ohm per cut in the flow's own SPEF, so the setting made no difference
in this version of OpenRCX. Both sides read ``common.sdc``, so both apply the
5% derates.

The whole 0.22 ns comes from the standard-cell Liberty. The flow reads the
kit's ``sg13g2_stdcell_slow_1p08V_125C.lib`` (revision 0.1.4). Sign-off reads
the installed flow's platform copy (revision 0.1.3), which is faster and has
different pin capacitances. The SRAM views differ only in how
``max_capacitance`` is written. The worst slack on ``final.odb``, from each
combination:

.. list-table::
   :header-rows: 1

   * - Liberty
     - Parasitics
     - WNS (ns)
     - Worst hold, slow (ns)
   * - kit (flow)
     - flow ``final_slow.spef``
     - -0.6067
     - 0.0527
   * - kit (flow)
     - sign-off slow SPEF
     - -0.6067
     - 0.0527
   * - platform (sign-off)
     - flow ``final_slow.spef``
     - -0.3873
     - 0.0916
   * - platform (sign-off)
     - sign-off slow SPEF, sign-off's order
     - -0.3873
     - 0.0916

Sign-off's own ``sta.tsv`` gives -0.387330 and 0.091568. The
``spef_setup`` table (below) has the flow's SPEF and Liberty on side A and
sign-off's on side B. Over the worst 200 endpoints the difference is
+0.193 ns on average (standard deviation 0.090, range +0.021 to +0.318), made
of -0.144 ns in data-path cells, -0.004 ns in nets and 0.058 ns in the
clock tree. With sign-off's Liberty on both sides (``spef_setup_same``) every
difference is 0.0000.

How the correlation is run
--------------------------

``scripts/correlation.tcl`` loads one database and times the worst 200
endpoints of side A and the same endpoints on side B. Each side is a scene
with its own Liberty and parasitics. A side can be the global-route
estimate, a SPEF file, or a table that an earlier run wrote from another
database. For every endpoint the table holds both slacks, their difference
(B minus A), the share of the data-path delay that is in nets, the change in
launch clock, data cells, data nets and capture clock, and the ratio of the
summed driver loads on the data path. The estimate is taken on
``5_1_grt.odb`` and carried to ``final.odb`` as a table. The two netlists
have the same masters on every common instance.

.. code-block:: text

   make correlation SIGNOFF_OUT=/var/cache/sic-build/signoff/full
   make correlation-fitted SIGNOFF_OUT=/var/cache/sic-build/signoff/full
   make sram-crossings
   make correlation-test

Tables and summaries are written to ``build/correlation``. The estimate side
reproduces the global-route stage's figure (+0.0472 ns against +0.047 ns in
``5_1_grt.log``).

Global-route estimate against sign-off
--------------------------------------

Differences are B (sign-off) minus A (estimate) in ns, over the worst 200
endpoints of A. "Fails" counts endpoints negative at sign-off.

.. list-table::
   :header-rows: 1

   * - Table
     - Side A Liberty, wire RC
     - Mean
     - Std dev
     - 5th pct
     - Most negative
     - Worst A / B
   * - ``grt_setup``
     - kit, ``setRC.tcl``
     - +0.220
     - 0.338
     - -0.491
     - -0.643
     - +0.047 / -0.387
   * - ``grt_setup_same``
     - platform, ``setRC.tcl``
     - -0.004
     - 0.300
     - -0.675
     - -0.854
     - +0.278 / -0.387
   * - ``fitted_setup``
     - platform, fitted RC
     - +0.208
     - 0.252
     - -0.256
     - -0.596
     - -0.522 / -0.387
   * - ``grt_hold``
     - kit, ``setRC.tcl``
     - +0.013
     - 0.025
     - -0.027
     - -0.093
     - +0.051 / -0.037
   * - ``grt_hold_same``
     - platform, ``setRC.tcl``
     - -0.007
     - 0.024
     - -0.045
     - -0.114
     - +0.069 / -0.037
   * - ``fitted_hold``
     - platform, fitted RC
     - -0.006
     - 0.017
     - -0.038
     - -0.060
     - -0.018 / -0.037

Hold is at the fast corner, setup at the slow one. With the flow as it stands
(``grt_setup``) the mean change splits into +0.045 ns launch clock,
-0.231 ns data cells, +0.019 ns data nets and +0.064 ns capture clock. The
mean is set by the Liberty, but the tail is not. The most negative setup
differences are all in the MAC lanes. With the same Liberty on both sides, 11
of the 19 endpoints below -0.3 ns are ``part_low`` or ``part_high`` of
``g_lane[2]`` and 4 of ``g_lane[7]``. On those the worst path changes. On
``part_low[19]`` the estimate's worst path starts at ``coef_word[34]``, but
sign-off's starts at ``coef_word[37]``, through ``_51938_`` (``xor2_1``).
That cell drives a 409 um Metal5 run to ``wire19686`` along the bottom edge of
the die. The estimate gives its net 36 fF of wire. The extraction gives 95 fF
at slow, 61 fF of it coupling to two parallel neighbours, and the output slew
grows from 0.6 to 1.3 ns.

Wire resistance is not the cause. Nets hold 2 to 3% of the delay on the
critical paths (median net share 0.017 to 0.027 on both sides), and the data-net
change averages +0.02 ns. Capacitance is the cause, through cell delay and
slew. The data-path driver load at sign-off is 1.07 times the estimate on
average (``grt_setup``) and 0.99 with the fitted RC. The derates are the same
5% on both sides, so they scale a difference by 1.05 and cause none.

Hold misses at sign-off on the history SRAM data inputs
(``u_datapath.u_history.u_bank0.u_macro/A_DIN[14]`` -0.037 ns,
``u_bank1`` ``A_DIN[14]`` -0.011 ns, ``u_bank0`` ``A_DIN[6]`` -0.010 ns). All
three were +0.056 to +0.082 ns at global route, so ``HOLD_MARGIN`` 0.05 was
not enough.

Fitted wire RC
--------------

``scripts/layer_rc_fit.py`` fits capacitance per micron and layer, and
resistance per micron and per cut, to the routed lengths of ``final.def`` and
the nominal totals of ``final_typ.spef``. Coupling is counted as grounded.
The rms error of the fitted capacitance per net is 20%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed (um)
     - Extracted C (fF/um)
     - ``setRC.tcl`` C (fF/um)
     - Extracted R (ohm/um)
     - ``setRC.tcl`` R (ohm/um)
   * - Metal2
     - 771,048
     - 0.1407
     - 0.1691
     - 0.436
     - 2.535
   * - Metal3
     - 1,165,805
     - 0.1690
     - 0.1828
     - 0.441
     - 1.543
   * - Metal4
     - 543,565
     - 0.1384
     - 0.1665
     - 0.430
     - 0.631
   * - Metal5
     - 641,504
     - 0.1624
     - 0.0857
     - 0.440
     - 0.684

Vias fit at 20.1 ohm per cut against 2 ohm in ``setRC.tcl``. Metal5 carries
half the capacitance it should in the estimate. Metal2 and Metal3 are too
resistive by 3.5 to 6 times, which costs little because nets are a small
share of the delay.

With the fitted values the spread and the tails shrink (setup 5th percentile
-0.256 against -0.675 ns, hold most negative -0.060 against -0.114 ns), but
the estimate's clock tree gets slower by about 0.1 ns at both ends. The clock
nets are routed on Metal4 and Metal5 with wider spacing, so they couple less
than the signal average.

SRAM-row detours
----------------

The coefficient SRAMs are the four ``RM_IHPSG13_1P_64x64_c2_bm_bist``
instances of ``u_datapath.u_coef`` (784.48 x 64.36 um, x 1,047.98 to
1,832.46 um). The two ``RM_IHPSG13_1P_512x32_c2_bm_bist`` instances are the
history banks in the west half and are 416.64 x 191.34 um. A net is counted
as crossing when it has a pin above and a pin below a coefficient SRAM and
the x span of its pins overlaps the macro. SRAM pins are left out.

.. list-table::
   :header-rows: 1

   * - Database
     - Crossing nets
     - Manhattan (um)
     - Global route (um)
     - Worst 200 setup paths with one
   * - ``4_place.odb``
     - 584
     - 223,938
     - not routed
     - not timed
   * - ``5_1_grt.odb``
     - 414
     - 157,013
     - 283,672 (1.81 times)
     - 105

At global route 231 of the 414 are more than 1.5 times their Manhattan length.
The longest detours are repair buffer nets around ``u_bank_b_hi`` and
``u_bank_a_lo`` (``net9210`` 356 um Manhattan and 3,578 um routed,
``net19523`` 208 and 1,966 um). ``net20219`` (``wire20220`` to
``wire20219`` across ``u_bank_b_hi``, 444 um Manhattan and 569 um routed) is
on 106 of the worst 200 paths. Synthesis keeps hierarchical names on
registers only, so most crossing nets join flat logic. The paths that carry
one run between these units:

.. list-table::
   :header-rows: 1

   * - Start unit
     - End unit
     - Paths
   * - ``u_link``
     - ``u_regs``
     - 44
   * - ``u_datapath.u_coef``
     - ``u_datapath.u_mac.g_lane[7]``
     - 22
   * - ``u_datapath.u_coef``
     - ``u_datapath.u_mac.g_lane[2]``
     - 11
   * - ``u_datapath.u_mac.g_lane[7]``
     - same
     - 7
   * - ``u_link``
     - ``u_datapath.u_history``
     - 7
   * - ``u_datapath.u_coef``
     - ``u_datapath.u_mac.g_lane[6]``
     - 5

Among the crossing nets whose pins name a unit, the most common are
``u_pairing`` (23), ``u_datapath.u_mac.g_lane[7]`` (13) and
``u_datapath.u_coef`` (10) at global route, and ``u_datapath.u_coef`` (72),
``u_pairing`` (35) and ``g_lane[7]`` (26) at placement.

Proposals
---------

Read the standard cells as sign-off does. Point ``STDCELL_LIB_SLOW``,
``STDCELL_LIB_TYP`` and ``STDCELL_LIB_FAST`` in ``flow/settings.mk`` at the
installed flow's platform Liberty
(``$(FLOW_HOME)/platforms/ihp-sg13g2/lib``). Every stage then times with
sign-off's cell delays and the finishing stage's slack equals sign-off's.

Setup margin at global route. With the flow as it stands, ``SETUP_MARGIN``
must be 0.65 ns to cover the most negative difference (-0.643 ns). 0.60 ns
covers 99% of the endpoints and 0.50 ns covers 95%. After the Liberty change the figure is 0.85 ns with
``setRC.tcl`` and 0.60 ns with the fitted RC. A margin this large is a
workaround for a handful of long Metal5 and SRAM-detour nets in the MAC lanes.
The proposal is 0.30 ns with the fitted RC, which covers 95% of the
endpoints, together with an ECO stage that repairs on the routed database's
own extraction.

Hold margin at the fast corner. ``HOLD_MARGIN`` should be 0.10 ns with the
flow as it stands and 0.12 ns after the Liberty change with ``setRC.tcl``.
With the fitted RC it can be 0.07 ns.

Wire RC at placement and global route. Replace the signal values of
``setRC.tcl`` by the fitted ones, per corner. Capacitance is scaled by 1.12 at
slow and 0.88 at fast, as the extraction is. Keep ``set_wire_rc -clock
-layer Metal4`` for the tree. The slow-corner fragment, generated by
``make correlation-fitted``:

.. code-block:: tcl

   set_layer_rc -layer Metal2 -resistance 4.36339E-04 -capacitance 1.57588E-04
   set_layer_rc -layer Metal3 -resistance 4.40553E-04 -capacitance 1.89272E-04
   set_layer_rc -layer Metal4 -resistance 4.29929E-04 -capacitance 1.54991E-04
   set_layer_rc -layer Metal5 -resistance 4.40161E-04 -capacitance 1.81886E-04
   set_layer_rc -via Via1 -resistance 2.0090E-02
   set_layer_rc -via Via2 -resistance 2.0062E-02
   set_layer_rc -via Via3 -resistance 2.0057E-02
   set_layer_rc -via Via4 -resistance 2.0085E-02
   set_wire_rc -signal -resistance 4.37582E-04 -capacitance 1.75979E-04

At fast the capacitances are 0.88/1.12 of these (Metal5 1.42910E-04).
``setRC.tcl`` writes its via values into the database, and the fitted ones
would do the same, so both must be set before any stage that writes a
database.

Extraction for an ECO stage on the routed database. This fragment was run on
``final.odb``. Its SPEF is identical to ``final_slow.spef`` after the header,
and its timing at slow gives WNS -0.3873 ns and worst hold +0.0916 ns,
which is sign-off's result:

.. code-block:: tcl

   read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   foreach lib $::env(SRAM_LIB_SLOW) {
       read_liberty $lib
   }
   read_db build/pnr/final.odb

   # Put back the kit's via resistances that setRC.tcl overwrote
   set tech [ord::get_db_tech]
   foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
       [$tech findLayer $layer] setResistance $ohms
   }

   define_process_corner -ext_model_index 0 X
   extract_parasitics -ext_model_file $::env(RCX_RULES)
   adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
   write_spef eco_slow.spef

   set ::clock_tree_built 1
   read_sdc $::env(SDC_FUNC)
   read_spef eco_slow.spef

What was not checked
--------------------

The fitted RC was compared at global route on the pass's own
``5_1_grt.odb`` only. No placement, repair or route was run with it, or with
the proposed margins. The fast corner was not extracted by the flow, and no
typical-corner timing was compared. The wire-share and load columns parse the
timer's JSON path reports. Paths launched straight from an SRAM output have
no driven net on the data path and are left out of the load ratio. The units
in the crossing table come from names, so flat logic is not traced to a unit.
