FRAMES sweep
============

``sch_port`` was synthesized on the RTL of 7443cfe for each value of FRAMES from 16 to 64
(ORFS, yosys, hierarchical, ``ABC_AREA``, slow Liberty), to set FRAMES nearest the planned
17,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - FRAMES
     - Cells
     - Buffers
     - Flops
     - Area incl. macros (um2)
   * - 16
     - 39,386
     - 3,012
     - 7,961
     - 960,796
   * - 24
     - 40,339
     - 3,040
     - 8,136
     - 975,553
   * - 32
     - 41,533
     - 3,241
     - 8,299
     - 993,887
   * - 48
     - 43,395
     - 3,395
     - 8,643
     - 1,023,332
   * - 64
     - 45,287
     - 3,576
     - 8,973
     - 1,050,656

The heap's lines in the synthesis report, the same at every value:

::

       23923 4.38E+05 cells
      Chip area for module '\sch_heap$sch_port.heap': 437519.237400

Cause and decision
------------------

FRAMES moves the partition by about 1,000 cells and 170 flops for every 8 frames. The
heap does not depend on it and is already larger than 17,000 cells on its own, because its
level-6 and level-7 pair summaries (2,304 flops) and their compares are in flops. No value
comes near 17,000, so FRAMES 16 was taken, the nearest. It is the default in ``rtl/`` and
in ``flow/Makefile``. The horizon at FRAMES 16 is 16 frames (570 us at frame shift 12).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before (FRAMES 32)
     - After (FRAMES 16)
   * - cells
     - 41,533
     - 39,386
   * - flops
     - 8,299
     - 7,961
   * - partition outline at 52%
     - 2,197.44 x 918.54 um
     - 2,159.52 x 899.64 um

Not checked
-----------

Only FRAMES 16 and 32 were placed. The partition stays above the 34,000-cell ceiling of its
limits at every value.
