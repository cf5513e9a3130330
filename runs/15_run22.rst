Runs 22 and 23: the ECO's estimate after legalisation and the top's clock trunk
==================================================================================

Both runs are one ``make signoff`` at 8 threads (``JOBS=8 NUM_CORES=8``) in a copy of run
21's build folder at run 21's own path, so that every stage whose inputs' content was
unchanged stayed as run 21 left it.

* Run 22 is commit c30268c. The partition was redone from its ECO on, because the ECO
  scripts changed, and the top from its synthesis, because the partition's views changed.
  The partition's sign-off ran beside the top's flow. Three changes are new: the ECO
  legalises its cells, estimates every net on a new, resized or moved cell from the
  placement, repairs once more on that estimate and reports it (design review row C9), the
  top's global placement runs a second time from the core's centre, and the top's
  ``clk_core`` and ``clk_pp`` run on a designed trunk (row C2).
* Run 23 is commit cc5c416, which mends the two causes of run 22's failed top sign-off
  below. It redid the top from its synthesis, and the partition's stages and sign-off stayed
  as run 22 left them.

The ECO's estimate
------------------

Run 21's top ECO estimated +0.177 ns and sign-off read its result at -0.317 ns, on the path
from ``u_ingress_fifo/head_data[60]`` to ``u_config/refuses[26]``. A replay of that ECO in a
scratch folder at 4 threads gave the same ``before``, ``repaired`` and ``electrical`` lines
as run 21. Its result, timed in three ways, splits the 0.494 ns:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Run 21's top ECO result, timed as
     - Worst setup (ns)
     - The path (ns)
   * - the ECO timed it (``eco electrical``)
     - +0.177
     - +0.315
   * - with its changed nets estimated where the cells were inserted
     - +0.235
     - +0.705
   * - the same after legalisation
     - +0.030
     - +0.030
   * - sign-off's extraction
     - -0.317
     - -0.317

New nets had timed as ideal wires and split nets kept their routed RC on the old driver,
which was 0.058 ns pessimistic overall. Legalisation moved 481 cells (median 14 um), the
buffers on this path 50 to 77 um and the cells that the ECO resized 57 to 87 um, out of full
rows: 0.205 ns overall and 0.677 ns on this path, 0.406 ns of it on the stubs from weak
drivers to their moved buffers. The rest, 0.347 ns, is the placement estimate against the
routed extraction. In the replay with the fix, a second repair on the estimate resized one
hold buffer on the path, and sign-off read the result at +0.063 ns against the ECO's
+0.136 ns.

Runs 22 and 23 by stage
-----------------------

Slow-corner setup and hold in ns, on the flow's estimates and on sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 21
     - Run 22
     - Run 23
   * - partition, sign-off before the ECO
     - +0.080 / -0.056
     - as run 21
     - as run 21
   * - partition, ECO estimate
     - +0.164 / 0.051
     - +0.323 / 0.051
     - as run 22
   * - partition, sign-off of the ECO result
     - +0.323 / 0.050
     - +0.323 / 0.050
     - as run 22
   * - top, placement
     - +0.451
     - +0.699
     - +0.451
   * - top, after the tree
     - +0.251 / 0.033
     - +0.346 / 0.050
     - +0.327 / 0.050
   * - top, global route
     - +0.216 / 0.049
     - +0.305 / 0.053
     - +0.303 / 0.050
   * - top, sign-off before the ECO
     - +0.235 / -0.065
     - +0.430 / -0.014
     - -0.189 / 0.022
   * - top, ECO estimate
     - +0.177 / 0.080
     - +0.430 / 0.080
     - +0.170 / 0.080
   * - top, sign-off of the ECO result
     - -0.317 / 0.023
     - +0.430 / 0.036
     - +0.252 / 0.061
   * - top, trim estimate
     - +0.105 / 0.023
     - +0.430 / 0.036
     - +0.252 / 0.061

The partition's ECO estimate now equals sign-off's slack of its routed result (+0.323 ns),
where run 21's was 0.159 ns pessimistic. Its second repair changed nothing, so its layout and
sign-off are run 21's. Run 22's top figures on sign-off's extraction lack the 96 trunk nets,
which that extraction left without parasitics (below), so they are no measure of the top's
layout. In run 23 the top's ECO estimated +0.170 ns, and sign-off read its result at
+0.252 ns, 0.082 ns on the pessimistic side and inside the 0.15 ns allowed, where run 21's
had been 0.494 ns optimistic. The trim found nothing to change.

Run 23's global route read +0.303 ns, and sign-off's extraction before the ECO -0.189 ns,
on ``u_ingress_fifo/head_data[59]`` to ``u_config/refuses[26]``, the path of run 21's ECO
miss. That is 0.492 ns apart against the 0.3 ns allowed, a miss, which run 21 (0.019 ns
apart) did not have. The trunk's clock nets are the change between the two runs, so the
estimate of the clock arrivals at the ingress FIFO's head registers and the configuration
registers is the suspect; it was not traced further in this run. The ECO put 46 delay
buffers ahead of clock gates (64 in run 21) and buffered 95 nets over an electrical limit.

Run 22's top sign-off
---------------------

The partition signed off as in run 21. The top ended in SIGNOFF FAIL with 21 checks
passed::

   ERROR rtl          ... final.v:91562: ERROR: Cannot add cell `\trunk_feed_0' because a signal
                      with the same name was already created at final.v:30309
   FAIL  parasitics   fail slow_1p08V_125C: 96 of 33710 loaded nets have no or partial
                      parasitics (unrouted or open?): trunk_root, trunk_feed_0, ...
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 240.38 ps (at most 150),
                      u_ingress_fifo/pin_data[76]$_DFF_P_/CLK; 8 of 6612 pins over

The trunk script named each buffer and its output net alike. OpenROAD accepts that, but in
the written netlist an instance and a wire share one name space, so every check that reads
the netlist with Yosys stopped (``rtl``, ``structure``, ``equiv``, ``crossings``,
``power``, ``ir``, ``gatesim``) and the extraction could not place the trunk's nets. The
trunk's nets now take the suffix ``_net``, and the delay buffers' nets ``_delay_net``.

The clock slew misses are the ``clk_pp`` input registers of the ingress FIFO
(``pin_data``). The second placement spread them over 106 to 1,421 um, and the tree builder
hung four of them on one leaf buffer at 482 um (245 fF, 308 ps at the typical corner on the
placement estimate). The same placement with ``clk_pp`` on the stock builder gave the same
worst pin (386 ps on the estimate), while the trunk on run 21's single placement left every
register clock pin under 136 ps. The second placement is therefore off again
(``TOP_SECOND_PLACEMENT = 0``) until the pin registers are held by their pins.

Second placement (run 22)
-------------------------

The top's timing-driven global placement diverges late (GPL-0324) and returns to its
snapshot at 18% overflow, which in run 21 left the spine's sections between 0.385 and
0.644 dense, with gaps in the east. A second pass from the core's centre, which keeps the
first pass's buffers, reaches 5% overflow::

   section  x_from_um  x_to_um  row_area_um2  cell_area_um2  density
         0         20      578         61708          35236    0.571
         2       1136     1694        112164          60149    0.536
         5       2810     3369        183524         107982    0.588
         7       3927     4485        183524          95468    0.520

Placed setup rose from +0.451 to +0.699 ns for 2.7% more wire. The ingress FIFO still spans
24 to 2,469 um. Fences by unit cannot be used: the placer charges the core's whole area
without rows, 8.96 mm2 under the partitions and the flow table, to every fence, so a fence's
target density becomes -0.01 and placement diverges at its first step, at a fill of 0.55
as at 0.60 and with the partitions and the table hidden from it::

   Region area: 284293.800 um^2   Fixed instances area: 8960592.211 um^2   Utilization: -1.422 %
   [WARNING GPL-0302] ...  Placement target density: -0.0100
   [ERROR GPL-0304] RePlAce diverged at initial iteration

Units gathered into their regions as the seed of a second placement were spread again by
its first iterations (ingress FIFO over 31 to 2,387 um), and placed slack fell to +0.102 ns.
These trials ran on run 21's floorplan at 4 threads.

The clock trunk
---------------

``flow/tcl/mirabelle_sch_trunk.tcl`` builds ``clk_core`` ahead of the tree builder: a root
``buf_16`` at the pin, a feed along the strip under the flow table to the partitions' pins,
each on a ``buf_8`` of its own, and a balanced tree from the middle of the spine to one
register tap in each of eight sections. The 57 clock gates are placed at the middle of their
registers and fed by eights from buffers of their own. The builder grows the leaves from the
taps, and ``mirabelle_sch_trunk_taps.tcl`` pads the taps to their clock's latest middle
arrival, after moving the ingress FIFO head gate's tap up the trunk. Run 23's tree step::

   [INFO FLW-0972] clk_core trunk: root at 6 um, register tree root at 2228 um, 8 sections of 551 um, 8 taps, 57 gates
   [INFO FLW-0978] trunk_section2_gates0 0.555 ns behind its clock's median, moved up the trunk to trunk_level2_1_1_net
   [INFO FLW-0977] 76 buffers ahead of 21 trunk taps
   [INFO FLW-0959] top registers middle from 3.565 ns to 4.360 ns by 8 buffers, latest partition pin at 2.251 ns

The east partitions' pins lie about 4 mm from the clock port and take 2.25 ns, and the
partition's registers sit 2.15 ns beyond its pin in the middle, so the top's registers are
delayed from 3.57 to 4.36 ns to meet them. The tree step left 66 hold buffers at the top in
run 23 (84 in run 22), against 1,255 in run 21, counted as instances (the repair's own line
counts only its last pass). Every top register's clock slew at the typical corner stayed
under 136 ps on the placement estimate, as in run 21. ``runs/mirabelle_sch_trunk.png``
shows the trunk's nets after run 23's tree.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - ``clk_core``, slow corner (ns)
     - Run 21
     - Run 23
   * - top registers, after the tree (estimate)
     - 5.145 to 6.256
     - 4.259 to 4.515
   * - ``clk_pp`` registers, after the tree (estimate)
     - 2.438 to 2.774
     - 2.435 to 2.737
   * - partition pins, after the tree (estimate)
     - 3.53 to 3.56
     - 2.23 to 2.25
   * - top registers, sign-off extraction (``make targets``)
     - 4.994 to 5.741
     - 4.033 to 4.422
   * - both levels' registers, flat timing
     - 3.892 to 5.741
     - 3.006 to 4.652
   * - cross-level difference of the middles
     - 0.011
     - 0.285, a miss

Sign-off of run 22
------------------

Both whole sign-offs ran with ``--record`` (``runs/signoff.csv``)::

   sch_port (run 22): setup_slack_ns=0.32269 hold_slack_ns=0.048549 cell_area_um2=1.0453e+06 power_mw=49.035
   SIGNOFF PASS sch_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   mirabelle_sch (run 23): setup_slack_ns=0.22439 hold_slack_ns=0.072193 cell_area_um2=7.274e+05 power_mw=242.63
   SIGNOFF FAIL mirabelle_sch (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[0].u_dispatch.send_entry[14]$_DFF_P_/Q 300.7 fF (at most 300)

The partition's figures equal run 21's. The top's only miss is one register output 0.7 fF
over its limit, which the trim did not see, since it buffers only what
``report_check_types -violators`` lists and its near-limit rule covers SRAM outputs alone.
It stands in signoff/pending as ``mirabelle_sch:electrical``. ``levels`` and the five goals
passed. Against run 21 the top's setup rose from +0.156 to +0.224 ns, its hold from 0.023 to
0.072 ns, and its cell area fell by 4.3%. The trim's estimate (+0.252 ns) lay 0.028 ns from
sign-off's, inside the 0.05 ns allowed.

Project scripts
---------------

Run 23's ``make signoff`` went on to the project's scripts:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Project script
     - Result (run 23)
   * - ``make scan-shift``
     - pass: ``sch_port`` 2 chains of 4,340 flops, ``mirabelle_sch`` 11 chains
   * - ``make four-state``
     - pass
   * - ``make flat-timing``
     - pass: ``func`` slow setup +0.218 ns, hold 0.197 ns; fast setup +1.712 ns, hold
       0.051 ns; ``shift`` met at both corners; ``clk_core`` insertion 3.006 to 4.652 ns
       over both levels' registers at the slow corner (run 21: 3.892 to 5.741 ns)
   * - ``make targets``
     - fail: utilization 0.601 and 0.451 pass; the cross-level insertion difference is
       0.285 ns against 0.261 ns (top registers 4.033 to 4.422 ns, partition pins 1.929 to
       2.150 ns, partition registers 2.261 to 2.685 ns beyond)

The trunk sets each partition pin on the placement estimate, where the pins read 2.23 to
2.25 ns. On sign-off's extraction the east pins read 1.93 ns and the west 2.15 ns, so the
partitions' registers arrive 0.285 ns after the top's in the middle. The sustained run
passed on the RTL and on both levels' final netlists. The hand-off wrote its 20 views, and
the withdrawn-shape check read 87 netlist, 34 LEF and 101 Liberty files, none naming the
withdrawn shape. The command ended in ``make signoff: failed: signoff-mirabelle_sch targets``
after 116 minutes.

Not done
--------

* The top's sign-off misses ``electrical`` on one pin, and ``make targets`` the cross-level
  budget, so run 23 does not close the top. Run 21 is the last run in which both levels
  signed off.
* The top's global route was 0.492 ns optimistic against sign-off before the ECO, on the
  path of run 21's ECO miss, and the trunk's clock estimate was not traced.
* The partition pins should be set on an extraction-like estimate of the feed, or balanced
  again after global routing.
* The kit's stricter antenna deck was run on the top's GDS of runs 21 and 22: gates with
  ratios of 293 (run 21) and 790 (run 22) against 200, where up to 220 may stand, at the
  partitions' edge near x = 1,870 um. On run 23's GDS the highest were 473 at (4,039,
  942) um and 228 at (1,805, 1,380) um, both misses against the 220 that may stand.
* The second placement is off, and placement by region is not done.
