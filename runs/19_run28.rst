Run 28: diodes beside their gates and the partition clock pins set on the global route
=====================================================================================

Run 28 is one ``make signoff`` at 8 threads (``JOBS=8 NUM_CORES=8``) in an empty build
folder, started on commit e2ab442 at 06:18 on 2026-12-27. e2ab442 changes the flow only
(below); the RTL, the bench, the constraints and signoff/ are those of run 27.

How the folder was run
----------------------

* 06:18, e2ab442: the partition from synthesis through its global route (``5_1_grt``).
* 07:03, during the partition's detailed route, the checkout was brought to cadbfb1, whose
  ECO round places diodes without spreading the level first: a trial ECO round on run 27's
  routed partition with e2ab442's step had stopped on congestion in its incremental global
  route (GRT-0232). The partition's route, final stage, ECO, trim and views then ran.
* cadbfb1 also locked the gates that have their diodes during the padding's legalisation,
  which changed the global-route stage's input. At 08:04 the top's chain and the partition's
  sign-off both started the partition again from its global route, at once; the sign-off's
  copy stopped, and the second global route overwrote ``5_1_grt.odb`` and its log. The
  command was stopped at 08:24 during that second detailed route, before it wrote anything.
* c8baedc takes the lock out, so that the committed global-route step does what e2ab442's
  did and the ECO round what cadbfb1's did, which is what the partition's layout ran. The
  checkout was brought to c8baedc, the partition's stage stamps were written by hand for the
  current inputs without running the stages (the results of route, final, ECO, trim and
  views are those of 07:12 to 08:04), and ``make signoff`` was started again at 08:25. The
  partition's global-route figures below are from the first global route's output in the
  command's log; ``5_1_grt.odb`` in the folder is the second's. The top's flow, both
  sign-offs and the project's scripts ran on c8baedc.

By stage
--------

Slow-corner setup and hold in ns, from the flow's estimates and sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Stage
     - ``sch_port``
     - ``mirabelle_sch``
   * - placement (``3_place_summary.rpt``)
     - +0.156 / -0.521
     - +0.220 / -0.397
   * - after the tree (``4_1_cts.log``)
     - +0.434 / 0.045
     - +0.373 / 0.050
   * - global route (``5_1_grt.log``; the partition's from the first global route)
     - +0.307 / 0.050, overflow 0
     - +0.336 / 0.043, overflow 0
   * - sign-off's extraction of the routed level, before the ECO
     - +0.292 / -0.039
     - +0.210 / 0.016
   * - the ECO's estimate (``eco estimated``)
     - +0.266 / 0.050
     - +0.210 / 0.080
   * - sign-off's extraction of the ECO's result (the trim's ``eco before``)
     - +0.276 / 0.050
     - +0.198 / 0.079
   * - the trim's estimate (``eco electrical``)
     - +0.276 / 0.050
     - +0.198 / 0.079
   * - sign-off
     - +0.27603 / 0.049923
     - +0.19823 / 0.078651

The partition's placement and tree figures equal runs 26 and 27. Detailed routing ended with 0
violations at both levels. Global route lay 0.015 ns (partition) and 0.126 ns (top) above
sign-off's extraction before the ECO, inside the project's 0.3 ns (run 27's top: 0.341 ns). The
trim buffered no net at the partition and one top net in each of its two near-limit passes
(design review C7).

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - ``make signoff`` (``build/signoff/*.log``)
   * - ``sch_port``
     - SIGNOFF OPEN, 28 passed, open: ``size`` (37,052 logic cells, at most 25,500);
       mutants 27 of 30 and 16 of 20
   * - ``mirabelle_sch``
     - SIGNOFF OPEN, 28 passed, open: ``size`` (19,290 logic cells, at most 18,000),
       ``levels`` (the partition is open); mutants 26 of 30 and 18 of 20, the survivors 1,
       5, 24 and 29 as in runs 26 and 27

Partition clock pins and clock budgets
--------------------------------------

After the tree the pins read 2.218 to 2.276 ns on the placement estimate (``FLW-0956``), the
west ones behind seven delay buffers each. On the global route they read 1.957 to 2.225 ns,
against 2.127 ns wanted (the top registers' middle, 4.254 ns, less the partition's 2.127 ns);
``partition_clock_pins_routed.tcl`` added a delay buffer to each east pin and took one from
``u_port2``, which left them at 2.090 to 2.189 ns (``FLW-0989``).

Flat timing by ``scripts/flat_timing/run`` on sign-off's netlists and parasitics of both
levels, run by hand in ``FLAT_BUILD=/var/cache/mirabelle/flat28`` as soon as the top's
sign-off had written its parasitics, in both modes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``clk_core`` registers, slow corner
     - first (ns)
     - last (ns)
   * - top (5,174)
     - 4.127
     - 4.449
   * - ``u_port0`` (8,684)
     - 4.280
     - 4.699
   * - ``u_port1``
     - 4.272
     - 4.691
   * - ``u_port2``
     - 4.215
     - 4.633
   * - ``u_port3``
     - 4.268
     - 4.687

The copies now stand within 0.065 ns of each other, where run 27's stood 0.51 ns apart. The
clock budgets pass in both modes: latest register 4.699 ns (at most 5.0), spread 0.572 ns (at
most 0.870; run 27 0.919), middles 0.169 ns apart (at most 0.261; run 27 0.048). On the
top's sign-off extraction the pins read 2.161 to 2.231 ns, 0.03 to 0.10 ns after the
target of the global route, and in flat timing the partition's registers lie 2.05 to 2.47 ns
beyond their pin (middle 2.26 ns), 0.13 ns further than in the partition's own slow view,
whose middle (2.127 ns) sets the target; the two together put the partition's middle 0.169 ns
after the top's. Why the flat insertion beyond the pin is longer than the view's was not
traced. ``func`` meets setup and hold at both corners (slow +0.198 / 0.161 ns, fast +1.783 /
0.050 ns) and ``shift`` too.

Antenna diodes
--------------

From the flow's messages (``FLW-0931``, ``FLW-0935``, ``FLW-0936``):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Step
     - ``sch_port``
     - ``mirabelle_sch``
   * - before global route
     - 159 gates padded, 357 cells moved (136 of them the gates, 1 on a clock net, median
       13.9 um, at most 49.9 um); 436 diodes (159 at gates of input ports, 277 at SRAM
       pins); every gate has a diode within 4 um
     - 746 gates padded, 455 cells moved (133 the gates, 8 on a clock net, median 3.8 um,
       at most 54.8 um); 1,343 diodes (107 at gates of input ports, 628 at partition pins,
       504 at gates of partition outputs, 104 at SRAM pins), 36 cells pushed along their
       rows; every gate has a diode within 4 um
   * - after global route's repairs
     - 3 gates padded, 114 cells moved (median 3.8 um); 35 diodes, 20 at gates of input
       ports (the 3 padded, and 17 that the padding's legalisation had moved from their
       diodes) and 15 at SRAM pins; 5 gates without a diode within 4 um, the nearest at most
       12.0 um away
     - 6 gates padded, 112 cells moved (median 5.8 um); 7 diodes; every gate served
   * - ECO round
     - 13 diodes (5 at gates of input ports, all legalised, and 8 at SRAM pins); 5 gates
       without a diode within 4 um
     - 128 diodes (17 at gates of input ports, 111 at gates of partition outputs), 4 of
       them legalised; 3 gates without a diode within 4 um, the nearest at most 11.5 um
       away
   * - trim round
     - 5 diodes, all legalised; 5 gates without a diode within 4 um
     - 3 diodes, all legalised; 3 gates without a diode within 4 um

The ECO's 128 diodes went to gates without one within 4 um after the round's repairs; which
of them the round added, resized or moved was not counted. A gate that a round cannot serve
beside it gets a diode legalised up to 12 um away, and the next round, which finds no diode
within 4 um of it either, adds another.

``make antenna-strict``'s script was run by hand on each level's trimmed GDS as soon as it
was written (``scripts/antenna_strict/run``, 4 threads):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Result
   * - ``sch_port``
     - PASS in 17 minutes: 2 gates at 201.1 up to Metal4, at (450.88, 320.25) and (450.88,
       318.54) um, which stand; no gate above 220 (run 27: 2 gates at 200.6)
   * - ``mirabelle_sch``
     - PASS in 40 minutes: the same 2 gates at 201.1 inside the partition (reported once, in
       cell ``sch_port``) and none of the top's own (run 27: 2 gates at 236.3 on ``u_port2``'s
       input ``enq_deadline[17]``)

Project scripts
---------------

``make signoff``, started again at 08:25, ran the project's scripts after both sign-offs, in
its own order:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Result
   * - ``make scan-shift``
     - pass: ``sch_port`` 2 chains of 4,342 flops, ``mirabelle_sch`` 11 chains
   * - ``make four-state``
     - pass
   * - ``make flat-timing``
     - pass in both modes, with the figures above (the same as the run by hand)
   * - ``make targets``
     - pass: utilization 0.598 (partition) and 0.449 (top's own area)
   * - ``make sustained``
     - pass on the RTL and on both levels' final netlists
   * - ``make handoff``, ``make withdrawn``
     - pass: 20 views in ``build/handoff``, each stand-alone SDC agreeing with the
       project's (42,018 and 33,828 figures, within 0.000 ps); the withdrawn-shape check read
       87 netlist, 34 LEF and 101 Liberty files, and none names the withdrawn shape
   * - ``make antenna-strict``
     - started at 10:58 and stopped at 11:02 with the command; the same script had run by
       hand on both trimmed GDS (above)

Why run 27's clock spread grew
------------------------------

Run 27 failed the clock budget on the spread of ``clk_core`` over both levels' registers:
0.919 ns against 0.870 ns (run 26: 0.710 ns). Run 26's build folder no longer exists, so the
trace reads run 27's saved databases and sign-off's parasitics, and compares with run 26's
recorded figures only.

Flat timing on run 27's sign-off netlists and slow SPEF, by copy of the partition
(``scripts/flat_timing/flat.tcl`` prints these lines since commit 2bdcd0a):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - registers
     - first (ns)
     - last (ns)
   * - top (5,174)
     - 4.229
     - 4.588
   * - ``u_port0`` (8,684)
     - 4.412
     - 4.823
   * - ``u_port1``
     - 3.997
     - 4.416
   * - ``u_port2``
     - 4.506
     - 4.916
   * - ``u_port3``
     - 3.998
     - 4.417

Each copy spreads over about 0.41 ns, and the copies stand up to 0.51 ns apart. The
partition's own spread did not change after its tree: on its own databases, its registers
read 2.456 to 2.859 ns after the tree (placement estimate, 0.403 ns), 2.343 to 2.744 ns on
the global route (0.401 ns) and 2.247 to 2.659 ns on sign-off's extraction (0.412 ns). The
top's registers read 4.281 to 4.603 ns after the tree and 4.229 to 4.588 ns at sign-off.
Between the databases after the tree and after global routing, the diodes' legalisation moved
8 cells on clock nets at the partition and 10 at the top, by at most 18.7 um.

What moved are the partition clock pins, which the top sets after its tree on the placement
estimate (flow/tcl/partition_clock_pins.tcl):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ``clk_core`` pin (ns)
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
     - ``u_port3``
   * - after the tree, placement estimate
     - 2.386
     - 2.248
     - 2.427
     - 2.224
   * - global route's parasitics
     - 2.336
     - 1.997
     - 2.405
     - 1.989
   * - sign-off's extraction
     - 2.362
     - 2.009
     - 2.450
     - 2.007

The tree builder left the west pins (``u_port0``, ``u_port2``) 1.2 ns early, and the
script put eight ``buf_4`` ahead of each. The east pins (``u_port1``, ``u_port3``) hang on the
trunk's feed with no delay buffer. The feed runs from the clock port in sections of 450 um of
``buf_16``, four to the west pins and nine to the east pins, and the placement estimate reads
each section 0.02 to 0.03 ns slower than the global route does (for example 0.200 against
0.175 ns). The east pins thus arrived 0.24 ns before their estimate and the west pins 0.03 to
0.06 ns before it: on sign-off's extraction the pins spread over 0.443 ns where the estimate
gave 0.203 ns, and the copies' registers with them. The pins' 0.443 ns and a copy's 0.41 ns
make the 0.919 ns.

The trace found no part for the diodes of 3c0c354 in this: cells on clock nets barely moved
in their legalisation, and the partition's own spread is unchanged. Run 22's record shows the same error (east pins 1.93 ns,
west 2.15 ns at sign-off, against 2.23 to 2.25 ns estimated). Run 26's top was laid out from
other partition views, and its pins and delay buffers were not recorded, so whether it met the
budget by a smaller difference between the copies was not established.

What the flow changes (e2ab442, with the ECO call of cadbfb1 and c8baedc)
-------------------------------------------------------------------------

* The top sets the partition clock pins again before ORFS's global route
  (flow/tcl/partition_clock_pins_routed.tcl): one global route, then each pin more than
  0.06 ns before its target (the top registers' middle less the partition's own middle) gets a
  ``buf_4`` beside it, and each pin more than 0.08 ns after it loses the delay buffer nearest
  the trunk, until every pin is within. On run 27's tree: 1.979 to 2.373 ns on the global
  route became 2.193 to 2.243 ns against 2.215 ns wanted, with 2 buffers added and 2 removed.
* Antenna diodes abut their gates (flow/tcl/antenna_diodes.tcl). Gates without a diode within
  4 um are padded by the diode's width and the level legalised; then each diode takes the
  site beside its gate, or in one of the two rows above or below, pushing cells along that row
  by at most 1.44 um where needed, and is fixed (FIRM). This runs before global routing, after
  global routing's repairs (flow/tcl/global_route_post.tcl) and in each ECO round
  (flow/tcl/eco_commit.tcl), so that a gate that a repair adds to such a net gets its diode.
  An ECO round does not pad and legalise the level first (cadbfb1), since every cell that
  moves there is routed again: on run 27's routed partition that step moved 452 cells,
  touched 762 nets and stopped on congestion in the incremental global route (GRT-0232),
  and without it the same trial routed. On run 27's databases after the tree the partition's 159 gates of input ports, 57 of which
  stood side by side in its lowest row, all had a diode within 4 um, where run 27's
  legalisation had left 138 with none within 10 um.

Not done
--------

* ``make signoff`` was stopped at 11:02 in its last step, the antenna check, so it printed
  no closing line; that check had run by hand on the same GDS.
* The partition's stage stamps were written by hand, so this folder's partition was not laid
  out by one ``make signoff`` from c8baedc. c8baedc's global-route step does what e2ab442's
  did and its ECO round what cadbfb1's did, but a rebuild from c8baedc has not been run.
* Five partition gates and three top gates have no diode within 4 um after the trim; each
  round adds another legalised diode for such gates. The strict deck passes both GDS.
* Why the partition's registers lie 0.13 ns further beyond their pin in flat timing than in
  the partition's own view was not traced.
* The layout picture was not drawn again for run 28.
