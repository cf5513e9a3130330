Run 27: both levels from an empty folder with antenna diodes at the gates of input ports
==========================================================================================

Run 27 is one ``make signoff`` at 8 threads (``JOBS=8 NUM_CORES=8``) from an empty build
folder, started on commit 3c0c354 at 23:09 on 2026-12-26. 3c0c354 changes the flow only: each
level inserts an ``sg13g2_antennanp`` at every gate that its signal input ports drive and at
every SRAM input pin before global routing, and the top still puts one at each partition input
pin and at each gate that a partition output drives (flow/tcl/antenna_diodes.tcl). The RTL,
the bench, the constraints and signoff/ are those of dcc6e93, on which run 26's second
sign-offs ran. ``make signoff`` ended after 281 minutes, with the machine shared by the
antenna decks, unit tests and CI runs, in ``make signoff: failed: signoff-sch_port
signoff-mirabelle_sch flat-timing``: both levels end in SIGNOFF OPEN on ``size``, and flat
timing fails on a clock budget. ``make antenna-strict`` (commit 17eb18b) was run by hand on
the same folder, with the script copied into it, once each level's trim had written its GDS.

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
     - +0.306 / -0.385
   * - after the tree (``4_1_cts.log``)
     - +0.434 / 0.045
     - +0.386 / 0.050
   * - global route (``5_1_grt.log``)
     - +0.302 / 0.050, overflow 0
     - +0.279 / 0.050, overflow 0
   * - sign-off's extraction of the routed level, before the ECO
     - +0.230 / -0.044
     - -0.062 / 0.031
   * - the ECO's estimate (``eco estimated``)
     - +0.211 / 0.050
     - +0.160 / 0.080
   * - sign-off's extraction of the ECO's result (the trim's ``eco before``)
     - +0.215 / 0.050
     - +0.158 / 0.076
   * - the trim's estimate (``eco electrical``)
     - +0.215 / 0.050
     - +0.158 / 0.076
   * - sign-off
     - +0.21544 / 0.050053
     - +0.15993 / 0.075998

The partition's placement and tree figures equal run 26's, since the diodes come in before
global routing. Detailed routing ended with 0 violations at both levels. At the top, global
route lay 0.341 ns above sign-off's extraction before the ECO, which misses the project's
0.3 ns. Its worst path there runs from ``u_ingress_fifo/head_data[33]`` to
``u_config/refuses[30]`` through a placement buffer with 424 fF of load; the cause of the
gap was not traced further, and the ECO closed it. The top's placed slack moved from +0.053
to +0.306 ns; its inputs differ from run 26's in the partition's views, and the move was not
traced. The trim buffered no net at the partition,
and at the top 5 nets above 98% of their capacitance limit in each of its two passes, the
double buffering of design review C7.

Antenna diodes
--------------

``FLW-0931`` in each global-route log counts the diodes placed:

* ``sch_port``: 436, 159 beside gates of input ports and 277 at SRAM input pins.
* ``mirabelle_sch``: 1,480, 107 beside gates of input ports, 628 at partition pins, 641
  beside gates of partition outputs and 104 at SRAM input pins.

The clock inputs (``clk_core`` at both levels and ``clk_pp`` at the top) get none. The
router's antenna repair then added 4 diodes in the partition, and 99 jumpers on 76 nets at the
top. A read-only script measured the distance from each gate that a partition input port
drives to the nearest diode on its net. Already in the global route's database, 138 of the
159 gates have none within 10 um, since the legalisation after the diodes' insertion moved
them out of the full rows beside the input pins; in the final database they lie a median of
33.6 um and at most 136 um from their gates. 112 of the 159 gates are hold delay cells, 108 of them from the tree's hold repair
and 4 from the global route's. In the top's final database, 47 of 105 gates of input ports
and 346 of 560 gates of partition outputs have no diode within 10 um. So the diodes are
beside their gates only where the rows had room.

The stricter antenna deck
-------------------------

``make antenna-strict`` runs the kit's antenna deck with a diode counted only from the layer
at which it joins the gate:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - GDS
     - Gates at 200 or more
     - Time
   * - ``sch_port``, trimmed
     - 2 at 200.6 up to Metal4, the two gates of one clock gate in the heap
       (``heap/value[28].gate.gate``, its ``GATE`` or ``SCE`` net); both stand; PASS
     - 20.6 min
   * - ``mirabelle_sch``, before the ECO
     - 2 at 236.3 up to Metal4, faults; the partition's 2 at 200.6, reported once in the cell
       ``sch_port``; FAIL
     - 42.9 min
   * - ``mirabelle_sch``, trimmed
     - 2 at 236.3 up to Metal4, faults, the same gates as before the ECO; the partition's
       2 at 200.6; FAIL
     - 51.7 min

The gates at 236.3 are the two inputs of ``hold22578``, an ``sg13g2_dlygate4sd3_1`` in
``u_port2`` (partition coordinates 1,661.76, 15.12 um) on the input ``enq_deadline[17]``,
which the tree's hold repair put between the port and its input buffer. Its diode,
``antenna_diode_95``, was legalised to (1,684.32, 30.24) um, 37.7 um away, so it joins the
gate only through the net's upper metal. In run 26 the same deck read
sums of 441, 301 and six more from 223 to 269 at the top, on partition inputs.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - ``make signoff``
   * - ``sch_port``
     - SIGNOFF OPEN, 28 passed, open: ``size`` (37,052 logic cells, at most 25,500); mutants
       27 of 30 and 16 of 20
   * - ``mirabelle_sch``
     - SIGNOFF OPEN, 28 passed, open: ``size`` (19,290 logic cells, at most 18,000),
       ``levels`` (the partition is open); mutants 26 of 30 and 18 of 20

The top's surviving mutants are those of run 26's second sign-off: 1, 5, 24 and 29.

Project scripts
---------------

All ran on the sign-offs' netlists and parasitics:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Result
   * - scan shift
     - PASS, 2 partition chains and 11 top chains
   * - four-state
     - PASS
   * - flat timing, ``func``
     - slow +0.160 / 0.129 ns, fast +1.799 / 0.050 ns, met; ``make flat-timing`` fails on the
       clock budgets
   * - clock budgets
     - latest register 4.916 ns (at most 5.0), spread 0.919 ns (at most 0.870), FAIL; middles
       0.048 ns apart (at most 0.261)
   * - flat timing, ``shift``
     - met at both corners
   * - targets
     - utilization 0.598 / 0.452, dequeue latency 6, heap 0.500, drain 0.500, ingress
       1.000, PASS
   * - sustained
     - RTL and final netlists: ingress 1.000, heap 0.500, drain 0.500, latency 6, 2.00 ring
       turns, PASS
   * - hand-off
     - 20 views, standalone SDCs agree with the project's on 41,906 (partition) and 33,756
       (top) figures within 0.000 ps
   * - withdrawn shape
     - none names ``RM_IHPSG13_1P_512x64``

Pictures
--------

``runs/mirabelle_sch_route.png`` and ``doc/layout_small.png`` show the routed top after its
trim, and ``runs/sch_port_route.png`` the routed partition after its trim, each scaled to
70% from the flow's ``final_all.webp.png`` of run 27. The placement and trunk pictures are
still run 23's.

Not done
--------

* Keeping each diode beside its gate through legalisation (room made for it in the rows, or
  a diode placed again after each repair and ECO round) is not in the flow and was not run.
* ``make signoff`` ends in failure while ``size`` is open, because it requires SIGNOFF PASS
  at both levels.
* The top's gap of 0.341 ns between global route and sign-off before the ECO was not traced
  beyond its worst path.
* The trim's second near-limit pass buffers the same nets again (C7).
