Runs 5 and 6: partition timing, clock tree and global route
============================================================

Run 5 placed the partition on commit 3d5cfda, in which the heap fetches its child values a
cycle ahead and registers every level's write-back. The heap's compare and select paths
dropped from -3.1 ns to about -0.6 ns, and the worst path became the dequeue request:

::

   timing func slow setup_wns -1.677 setup_tns -24.3

``deq_req_valid`` entered the partition unregistered at 60% of the period and ran through the
pop logic into ``drain.credits_owed``. Run 6 (commit 91551bd) registers it at the partition's
pin. The dequeue latency rises from 5 to 6 cycles at worst, which is the limit, and the
testbench measures ``FIGURE deq_latency_max 6`` (``signoff run signoff/mirabelle_sch.toml
--only bench``, 16 of 16 items).

Run 6, placement
----------------

From ``scripts/placed_timing.sh sch_port func`` on ``3_place.odb``:

::

   timing func slow setup_wns -0.530 setup_tns -4.461 hold_wns -0.474
   timing func fast setup_wns 2.640 setup_tns 0.000 hold_wns -0.195
   cells 51062 cell_area_um2 910644 macro_area_um2 287339 core_area_um2 2027695 utilization 0.523

The worst path now ends at the level-6 macro's ``A_MEN``, which needs 1.025 ns of setup, after
a chain of ``buf_1`` fanout buffers and a ``nand4_1`` of 1.2 ns that placement repair left in
place. The next endpoints are the heap's ``stage_pair`` and ``stage_right`` registers at -0.38
to -0.14 ns. Placement is within the -0.43 ns bar except for the macro enable.

Run 6, clock tree
-----------------

The tree is built with clusters of 8 (the kit's fanout limit) and a buffer distance of
100 um, then the SDC is read again with the tree's arrivals and setup and hold are repaired
at the slow and fast corners:

::

   [INFO RSZ-0040] Inserted 67 buffers.
   [INFO RSZ-0032] Inserted 693 hold buffers.
   worst slack max -0.068
   worst slack min 0.045
   tns max -0.163

Run 6, global route
-------------------

::

   Metal2          157803        101553           64.35%             0 /  0 /  0
   Metal3          273550        164262           60.05%             0 /  0 /  0
   Metal4          385582         84362           21.88%             0 /  0 /  0
   Metal5          464084         93666           20.18%             0 /  0 /  0
   Total          1281019        443843           34.65%             0 /  0 /  0
   worst slack max -0.028
   worst slack min 0.040
   tns max -0.047

Global routing has no overflow, and setup is 28 ps short with both corners loaded in one
session. Detailed routing was started from this database. These figures are the flow's own
(both corners in one session, global-route parasitics). They are not sign-off figures, and
``signoff run`` has not yet been run on the partition's layout.

Run 6, top placement
--------------------

The top was placed again on the partition's run 6 placed views (``make -f flow/Makefile
VIEW_STAGE=place place-mirabelle_sch``). From ``scripts/placed_timing.sh mirabelle_sch func``:

::

   timing func slow setup_wns -0.261 setup_tns -3.580 hold_wns -0.048
   timing func fast setup_wns 1.849 setup_tns 0.000 hold_wns -0.045
   cells 29922 cell_area_um2 624217 macro_area_um2 8496618 core_area_um2 9855429 utilization 0.459
   u_flow_table.word0[12]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.08    8.34   -0.26 (VIOLATED)
   u_stamp/read_data[5]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.04    8.24   -0.21 (VIOLATED)

The worst paths are the flow-table read into the stamping pipeline. They lie within the
-0.43 ns bar, and the top's figures rest on the partition's placed timing view, so they are
estimates.

Run 6, detailed route and GDS
-----------------------------

Detailed routing of the partition took 61 minutes at 8 threads and ended with 0 violations
(``[INFO DRT-0199]   Number of violations = 0.``). Fill, the final report and the GDS followed.
The layout was in ``runs/sch_port_route.png``, which now shows run 16. Timing on ``6_final.odb`` with the flow's own
``6_final.spef`` (one extraction for both corners), mode ``func``, propagated clocks:

::

   routed func slow setup_wns -0.357 setup_tns -1.768 hold_wns -0.109
   routed func fast setup_wns 2.491 setup_tns 0.000 hold_wns -0.066

These are the flow's figures and not sign-off's, which extracts each corner on its own. Setup
lost 0.33 ns from global route to the extracted layout, and hold misses at both corners, so the
next round needs an ECO stage on the routed database.

The stage's first command asked ORFS for ``6_final.gds`` as a file target. ORFS then judged
its earlier results by date and began the clock tree and routing again, and that run was
stopped. The stage now calls ``do-gds-merged`` and copies the merged GDS. The GDS of this run
was written that way, by hand, from the run's ``6_final.def``. While the partition was
routing, the top's placement also placed the partition again from the same inputs, because
the flow's command line had changed. Its summary is the same line for line.

Not run
-------

Neither level has a ``signoff run`` on its layout. The top has no clock tree, routing or GDS.
