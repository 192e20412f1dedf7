ECO with extraction in its own session
======================================

The record "ECO on the first full pass" found that detailed routing in the
ECO session read wires back as diagonals (DRT-1010) and routed every net
again. A plain ``detailed_route`` in a new session on the third pass's routed
database met no such fault and ended iteration 0 with no violation. The fault
appeared only once ``extract_parasitics`` had run in the session, since the
extractor reorders the wires that the router later rips up. The stage now
writes a copy of the database each round and extracts it in a session of its
own (``flow/eco_extract.tcl``), reads the SPEF per corner, and routes only the
nets that the repair changed. The first round's full reroute was taken out.

It was run on the third pass's routed database (``make eco`` with
``PNR_DIR`` pointed at a copy, four threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - Round 1
   * - Setup WNS, slow (ns)
     - +0.002
     - +0.191
   * - Hold WNS, slow (ns)
     - -0.012
     - +0.151
   * - Hold WNS, fast (ns)
     - +0.018
     - +0.048
   * - Slew violators
     - 1
     - 1
   * - Nets rerouted
     -
     - 38, in 359 s, no violation
   * - Wall time
     -
     - 440 s

The stage's extraction read the routed database exactly as sign-off did
(hold -0.012 ns at slow on the same SRAM mask input). The slew miss left is
the SRAM clock pin that the clock tree stage now fixes, since repair never
touches a clock net. Round 2 legalized one cell and rerouted 17 nets without
a gain in the count.

On the fourth pass the stage found every figure met and wrote the database
unchanged:

.. code-block:: text

   Routed database, slow corner: WNS 0.092 ns, TNS 0.000 ns, worst hold slack 0.156 ns
   Routed database, fast corner: WNS 3.458 ns, TNS 0.000 ns, worst hold slack 0.033 ns
   Routed database: 0 slew, 0 capacitance and 0 fanout violators, 0 clock buffers over the fanout limit (39 s)
   Nothing left to repair before round 1
   ECO stage: 40 s
