Padding
=======

The first full pass left 1,884 listed cells without a free site on each
side. Every scan flip-flop is a listed cell, so any cell that a later stage
placed beside one broke the rule. OpenROAD keeps placement padding in the
session and not in the database, and only the placement stage set it. The
clock tree, the repairs at global route and the antenna diodes after detailed
routing were legalized without it.

Each stage that places or legalizes cells now sets the padding first
(``pad_cells`` in ``flow/padding.tcl``) and counts the unpadded listed cells
when it ends (``check_padding``), stopping on any. The count is the one that
the conformance report makes, with fill cells allowed in the free site.

.. list-table::
   :header-rows: 1

   * - Database
     - First full pass (33e189d)
     - Second pass
   * - Placement
     - 0
     - 0
   * - Clock tree
     - 1,426
     - 0
   * - Global route
     - 1,881
     - 0
   * - Detailed route
     - 1,884
     - 0

The first column was counted again on the first pass's databases with the
same procedure. The second column is the stage's own line, for example:

.. code-block:: text

   padding: clock tree, 8011 listed cells, 0 unpadded
   padding: global route, 8011 listed cells, 0 unpadded
   padding: detailed route, 8011 listed cells, 0 unpadded
