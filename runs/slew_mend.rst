Slew misses left by repair
==========================

The clock pass run (record "Clock pass") failed sign-off's electrical check
on two slew pins at the slow corner, in both modes:

.. list-table::
   :header-rows: 1

   * - Pin
     - Limit (ns)
     - Slew (ns)
     - Net and driver
   * - ``wire19919/A`` (sg13g2_buf_8)
     - 2.507
     - 2.555
     - ``_14698_`` from ``_41066_/Y`` (sg13g2_a21oi_2)
   * - ``u_datapath.u_coef.u_bank_b_hi.u_macro/A_DIN[34]``
     - 0.5952
     - 0.5958
     - ``net8679`` from ``place8679/X`` (sg13g2_buf_2), three loads

Cause
-----

Both pins were over on the routed database, and the first was over at global
route already (2.91 ns, with 0.433 pF on the a21oi_2). The driver of
``_14698_`` sits at (1761.5, 459.7) um and its load at (1827.4, 651.8) um,
on the two sides of the row of ``u_bank_a_lo`` (y 506.5 to 570.9 um, x 1048.0
to 1832.5 um). No vertical layer crosses that row, so the router takes the
net round its west end: the extracted net holds 0.373 pF at the slow corner
for 260 um between the pins. This is the detour of finding F-3 (record
"Setup and hold closure").

``repair_design`` finds both pins but buffers a net along its Steiner tree,
which reads the straight 260 um and needs no buffer. Its own lines on the
routed database, with the extracted parasitics read:

.. code-block:: text

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
       final |     +0.0% |       0 |       0 |             2 |         0
   [INFO RSZ-0034] Found 2 slew violations.

The SRAM pin is 0.1% over its limit, and the same repair found it and changed
nothing. Why its tree reads under the limit was not looked into.

Tries
-----

Each was run as the ECO stage on the clock pass run's routed database
(``make eco`` with the stages before it kept, four threads).

.. list-table::
   :header-rows: 1

   * - Try
     - Commit
     - Slew violators, routed / after
     - Result
   * - ECO as it stood, two rounds
     - 278131f
     - 2 / 2
     - both left
   * - ``repair_design -slew_margin 10``
     - f6261f3
     - 2 / 2
     - both left, taken out again (22d8e9a)
   * - Mend after ``repair_design``
     - da42c96
     - 2 / 0
     - met in round 1, 392 s

The mend (``mend_slew`` in ``flow/eco.tcl``) reads the slew violators that
``repair_design`` leaves, on the extracted parasitics. It resizes each
violator's driver to the next stronger cell of its family, or, where there is
none, puts ``ECO_SLEW_BUFFER`` (sg13g2_buf_8) beside the driver to take the
routed wire. Clock nets and ports are left and logged. The changed cells are
legalized with padding and their nets routed again, as for any repair. Its
lines from the try:

.. code-block:: text

   Slew on net _14698_: eco_slew20925 (sg13g2_buf_8) inserted beside its driver _41066_ (sg13g2_a21oi_2)
   Slew on net net8679: driver place8679 resized from sg13g2_buf_2 to sg13g2_buf_4
   Round 1: 2 nets mended for slew after repair_design
   Round 1: 12 nets changed (0 clock leaf nets), 7 wires removed
   Round 1, slow corner: WNS 0.365 ns, TNS 0.000 ns, worst hold slack 0.149 ns
   Round 1, fast corner: WNS 3.427 ns, TNS 0.000 ns, worst hold slack 0.034 ns
   Round 1: 0 slew, 0 capacitance and 0 fanout violators, 0 clock buffers over the fanout limit (32 s)

The try was not taken through sign-off. The whole run that does is in the
record "Closure run 2".
