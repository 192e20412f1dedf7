Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - first integration
     - 4a6a9be
     - synthesis, stopped
     -
     -
     -
     -
     -
     -
   * - first synthesis
     - 4d7a372
     - synthesis
     -
     -
     -
     -
     -
     - 748,280 cells, 503,096 macros

First integration
-----------------

``make synth`` on the first complete RTL stopped in ABC with
``cmd error: unknown command '-B'``: the generated ABC script held one word a
line, so ``map -B 0.9`` was read as two commands. The script writer has since been
changed to write one command a line. With that change (commit after da92896)
synthesis maps the whole design through ABC, ties and ``splitnets``, and then
stops in the per-unit cell count (``stat -json`` under ``tee``) with ``ERROR: TCL
interpreter returned an error``, so no netlist is written and no count exists
yet. ``make test`` stopped while compiling the Verilator bench, with
``c++: internal compiler error: Segmentation fault`` in ``Vsic_tb_sic_tb__0.o``
at ``-O1``. No bench run, cell count, floorplan or placement exists yet.

The first synthesis and the choice of LANES are recorded in ``synth_lanes.rst``.
