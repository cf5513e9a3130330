Runs 20 and 21: one uninterrupted make signoff each, and the fitted RC with repair after the tree
===================================================================================================

Both runs build both levels from an empty build folder with one ``make signoff`` at 8 threads
(``JOBS=8 NUM_CORES=8``), each in its own clean clone of the repository, started side by side.
Neither was stopped or restarted.

* Run 20 is commit 01cca1b, the flow of run 19. It repeats run 19 from an empty folder in one
  invocation, which run 19 did not (it ran five times).
* Run 21 is commit 5ded4ed, with the two changes of ``runs/13_clock_gate_enables.rst``: every
  stage reads the per-layer RC fitted to sign-off's extraction (``runs/12_rc_fit.rst``) in
  place of the platform's, and the tree step repairs design rules after the tree. The trim's
  useful-skew message also takes its own id (FLW-0926).

Run 20
------

Every figure of run 20 equals run 19's: placed slack +0.314 and +0.532 ns, global route
+0.248 and +0.208 ns, and sign-off before the top's ECO -0.959 ns with 131 nets over an
electrical limit. The top's ECO result read -0.051 ns at sign-off, against -0.019 ns in
run 19, whose top was built before the partition's last trim change. Both whole sign-offs
equal run 19's to the last digit::

   sch_port:      setup_slack_ns=0.18827 hold_slack_ns=0.038225 cell_area_um2=1.0444e+06 power_mw=49.336
   SIGNOFF PASS sch_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   mirabelle_sch: setup_slack_ns=0.11753 hold_slack_ns=0.030808 cell_area_um2=7.5367e+05 power_mw=246.48
   SIGNOFF PASS mirabelle_sch: 30 passed; not applicable: frozen, rebuilt, faults, record

Run 20's project scripts ran under the same ``make signoff``; their results are in the
section "Project scripts" below.

Run 21 by stage
---------------

Slow-corner setup slack in ns on the flow's estimates, and on sign-off's extraction of the
routed layout before each level's ECO:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Run 19 and 20
     - Run 21
     - Change
   * - partition, placement
     - +0.314
     - +0.331
     - 
   * - partition, after the tree (hold buffers)
     - +0.259 (662)
     - +0.323 (735)
     - 
   * - partition, global route
     - +0.248
     - +0.240
     - 
   * - partition, sign-off before the ECO
     - +0.207
     - +0.080
     - error 0.041 to 0.160
   * - top, placement
     - +0.532
     - +0.451
     - 
   * - top, after the tree
     - +0.308
     - +0.251
     - 
   * - top, global route
     - +0.208
     - +0.216
     - 
   * - top, sign-off before the ECO
     - -0.959
     - **+0.235**
     - error 1.167 to 0.019

Neither level's global route overflowed (32.8% and 26.6% of the resources used). After the
tree, ``repair_design`` buffered 12 nets and resized 15 cells at the top (16 slew
violations), and buffered 14 nets in the partition. At the top's global route it buffered
56 nets, against 18 with the platform's RC, since the fitted Metal5 capacitance is 2.3
times the platform's.

Both levels' global-route estimates now agree with sign-off's extraction within the
specification's 0.3 ns. The partition's is 0.160 ns optimistic, where it was 0.041 ns in
run 19. The top had 86 nets over an electrical limit before its ECO (131 in run 19), which
the ECO buffered.

The ECOs and trims
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slow corner, setup / hold (ns)
     - Partition
     - Top
   * - sign-off before the ECO
     - +0.080 / -0.056
     - +0.235 / -0.065
   * - ECO estimate
     - +0.164 / 0.051
     - +0.177 / 0.080
   * - sign-off of the ECO result
     - +0.323 / 0.050
     - -0.317 / 0.023
   * - trim estimate
     - +0.323 / 0.050
     - +0.105 / 0.023

The partition's ECO put 6 delay buffers ahead of clock gates (70 in run 19) and buffered 11
slow nets. The top's put 64 there. Its estimate read +0.177 ns, and sign-off read its result
at -0.317 ns, on the path from ``u_ingress_fifo/head_data[60]`` to ``u_config/refuses[26]``.
That path's launch clock passes five of the ECO's ``gate_delay`` buffers ahead of the ingress
FIFO's head clock gate (0.74 ns), and its data passes seven of the ECO's buffers and two hold
buffers of the tree step (1.16 ns). The ECO's estimate of its rerouted nets is thus 0.494 ns
optimistic, which the trim round repaired; its cause was not traced further. The trim buffered
one SRAM output near its limit in the partition and two electrical nets at the top, and
needed no useful skew.

Sign-off of run 21
------------------

Both sign-offs ran whole with ``--record`` (``runs/signoff.csv``)::

   sch_port:      setup_slack_ns=0.32269 hold_slack_ns=0.048549 cell_area_um2=1.0453e+06 power_mw=49.035
   SIGNOFF PASS sch_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   mirabelle_sch: setup_slack_ns=0.15553 hold_slack_ns=0.023277 cell_area_um2=7.5993e+05 power_mw=245.96
   SIGNOFF PASS mirabelle_sch: 30 passed; not applicable: frozen, rebuilt, faults, record

``lock`` passed at both levels, ``levels`` and the five ``goals`` at the top. The partition's
DRC ran the kit's extra rules (67 minutes beside run 20's sign-off), the top's without them,
as in runs 18 to 20.

Against run 19, the partition's setup slack rose from +0.188 to +0.323 ns and its hold from
0.038 to 0.049 ns, and the top's setup from +0.118 to +0.156 ns, while the top's hold fell
from 0.031 to 0.023 ns. Cell area grew by 0.1% in the partition and by 0.8% at the top (the
repair after the tree and the buffers of the fitted RC at global routing).

The partition's trim estimate (+0.323 ns) agreed with sign-off within 1 ps. The top's trim
estimate (+0.105 ns) lay 0.0505 ns below sign-off's +0.1555 ns, just outside the 0.05 ns
that the specification allows, on the pessimistic side. It is recorded as a miss.

Project scripts
---------------

Both runs ended in ``make signoff: every step passed`` (exit status 0), run 20 after 251
minutes and run 21 after 272, side by side on one machine.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Project script
     - Result (run 21)
   * - ``make scan-shift``
     - pass: ``sch_port`` 2 chains of 4,340 flops, ``mirabelle_sch`` 11 chains
   * - ``make four-state``
     - pass
   * - ``make flat-timing``
     - pass: ``func`` slow setup +0.156 ns, hold 0.105 ns; fast setup +1.773 ns, hold
       0.023 ns; ``shift`` met at both corners; no net unannotated; ``clk_core`` insertion
       3.892 to 5.741 ns over both levels' registers at the slow corner
   * - ``make targets``
     - pass: utilization 0.601 (partition) and 0.471 (top's own area), cross-level
       insertion difference 0.011 ns against 0.261 ns (top registers 4.994 to 5.741 ns,
       partition pins 2.883 ns, partition registers 2.261 to 2.685 ns beyond), on
       sign-off's extraction
   * - placed setup target (-0.43 ns)
     - met: partition +0.331 ns, top +0.451 ns (the flow's placement reports)
   * - sustained run
     - pass on the RTL and on both levels' final netlists
   * - hand-off and withdrawn shape
     - pass: 20 views, the stand-alone SDCs agree with the project's within 0.000 ps (41,098
       figures of the partition and 33,240 of the top in each mode); 87 netlist, 34 LEF and
       101 Liberty files read, none names the withdrawn shape

Not done
--------

The ECO's own estimate at the top was 0.494 ns optimistic and was not traced further; it is
the project's pending row ``project:correlation:eco``. The top's clock tree is still the stock
builder's with the partition pins set after it, and the top is placed without regions. The
early macro clock pins can still push a leaf net over the fanout limit, which the trim mends
after the fact. The fitted RC is the slow corner's, fitted on run 18's layouts, and was not
fitted again on run 21's. The stricter antenna deck and the top's extra DRC rules were not
run.
