Plan outline placement
======================

The partition was synthesized at FRAMES 32 on the RTL of 05:13 (before 7443cfe) and placed
in the plan's outline of 1,760 x 700 um. Synthesis gave 39,256 cells (3,507 buffers),
7,788 flops and 679,988 um2 of standard cells, with 287,339 um2 of macros. That is 80% of
the outline before scan replacement. Global placement stopped after scan replacement:

::

   [ERROR GPL-0301] Utilization 106.350 % exceeds 100%.

The log of this run was overwritten by later runs, so the line above is the only one kept.

Cause and fix
-------------

The plan estimated 17,000 cells and 380,000 um2 for the partition. The RTL is more than
twice that, mainly the heap (section Frame parameter of the specification). No choice of
FRAMES brings it back (see the FRAMES sweep). The outline is therefore derived from the
synthesized area by ``flow/tcl/sch_port_outline.tcl`` at 52% utilization, with the top's
die kept at 2:1. The plan's outline can still be run with ``PARTITION_WIDTH=1760
PARTITION_HEIGHT=700`` and ``PLACE_DENSITY`` of at least 0.72, and fails as above.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan outline
     - Derived outline
   * - partition
     - 1,760 x 700 um
     - 2,167.20 x 903.42 um
   * - top die
     - 3,600 x 1,800 um
     - 4,414.40 x 2,206.84 um
   * - global placement
     - stopped, 106.35%
     - completed

Not checked
-----------

Nothing past global placement ran in the plan outline.
