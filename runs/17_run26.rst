Run 26: both levels from an empty folder with the mended frame ring and packet-processor reset
=============================================================================================

Run 26 is one ``make signoff`` at 8 threads (``JOBS=8 NUM_CORES=8``) from an empty build
folder, started on commit b15aaee at 15:02 on 2026-12-25. b15aaee holds the RTL mends of the
frame ring's rollover and arrival numbers and of the packet-processor reset's path into the
two FIFOs' crossing pointers (the specification's table of changes after the freeze). Before
the partition's sign-off began, the checkout was brought to commit a33cdb8, which adds tests,
the bench's new runs and documents, and no input of a flow stage. ``make signoff`` ended
after 170 minutes with ``make signoff: failed: signoff-sch_port signoff-mirabelle_sch``. The
partition's sign-off ended in SIGNOFF OPEN on ``size``, which signoff/pending lists. The top's
ended in SIGNOFF FAIL on ``mutants`` and ``crossings`` (below). Every project script passed.

Commit eb594fb mends both of the top's failures: the bench fills the heaps a second time, and
the synchroniser crossing no longer names ``u_rsp_fifo.read_pointer[2]``. Both levels' sign-offs
were then run again on the same layout, by ``make signoff-sch_port`` and
``make signoff-mirabelle_sch`` in the same checkout.

What is new against run 24
--------------------------

* A rollover waits neither for an idle drain engine nor for an issue slot without an insert.
  It waits only while a key of the heap, the insert register or a walk would fall below the
  window. The credit hold of a walk compares frames by key.
* A push beyond the horizon waits while the last frame has no arrival number left.
* The ingress FIFO's pin register has no asynchronous reset, and the write pointer moves one
  ``clk_pp`` cycle after its entry is written. The response FIFO's read side follows registers
  without the asynchronous reset.
* The top's placement buffers every scan hop over 200 um (run 25), now in a whole run.

The flow's scripts and settings are those of run 24 with the scan-hop buffers of run 25.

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
     - +0.053 / -0.361
   * - after the tree (``4_1_cts.log``)
     - +0.434 / 0.045
     - +0.359 / 0.050
   * - global route (``5_1_grt.log``)
     - +0.327 / 0.048, overflow 0
     - +0.310 / 0.050, overflow 0
   * - sign-off's extraction of the routed level, before the ECO
     - +0.155 / -0.054
     - +0.244 / 0.035
   * - the ECO's estimate (``eco estimated``)
     - +0.154 / 0.050
     - +0.244 / 0.080
   * - sign-off's extraction of the ECO's result (the trim's ``eco before``)
     - +0.154 / 0.049
     - +0.229 / 0.077
   * - the trim's estimate (``eco electrical``)
     - +0.154 / 0.050
     - +0.229 / 0.077
   * - sign-off
     - +0.15441 / 0.050088
     - +0.22712 / 0.077564

Detailed routing ended with 0 violations at both levels. Global route lay 0.172 ns (partition)
and 0.066 ns (top) above sign-off's extraction before the ECO. The partition's placed slack
is 0.175 ns below run 24's, and its sign-off slack 0.169 ns below. Its worst paths were not
traced in this run. The trim buffered no net at the partition and 2 nets in each of its two
near-limit passes at the top, which is the double buffering listed in design review C7.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - ``make signoff`` (b15aaee RTL, bench a33cdb8)
     - run again on eb594fb, same layout
   * - ``sch_port``
     - SIGNOFF OPEN, 28 passed, open: ``size`` (37,052 logic cells, at most 25,500)
     - SIGNOFF OPEN, 28 passed, open: ``size``; mutants 27 of 30 and 16 of 20
   * - ``mirabelle_sch``
     - SIGNOFF FAIL, 26 passed, failed: ``mutants``, ``crossings``; open: ``size`` (19,290
       logic cells, at most 18,000), ``levels``
     - SIGNOFF OPEN, 28 passed, open: ``size``, ``levels`` (the partition is open);
       mutants 26 of 30 and 18 of 20, crossings 7 of 7

The top's ``mutants`` caught 25 of 30 (83.3%, at least 85%). The survivors were 1
(``u_reset_ctrl.flush_start`` never reset), 5 (bit 0 of port 0's bank preference stuck at 1),
24 (bit 2 of port 2's ``time_value`` inverted), 29 (port 2's free count of heap node 63 never
counting up) and 30 (``write & here`` inverted in the free count of node 50). A free count
that has run wrong only shows once the heap fills again after its pops. ``+test=heap`` now
fills and drains every port's heap twice. A ``signoff run`` of coverage and mutants on that
bench catches 26 of 30 (86.7%), with 30 caught by ``+test=heap`` and 1, 5, 24 and 29
surviving. Control mutant 106 (node 64's count never counting up) is caught as well.

``crossings`` failed on ``u_rsp_fifo.read_pointer[2]``, which no longer starts a crossing.
With the response FIFO's load on ``full``, synthesis keeps ``read_gray[2]`` for the pointer's
top bit, and ``crossings.tsv`` lists ``read_gray[0]`` to ``read_gray[2]`` under the
synchroniser entry.

Project scripts
---------------

All ran on the first sign-off's netlists and parasitics, of the same layout:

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
     - slow +0.154 / 0.206 ns, fast +1.825 / 0.050 ns, met
   * - clock budgets
     - latest register 4.771 ns (at most 5.0), spread 0.710 ns (at most 0.870), middles
       0.024 ns apart (at most 0.261), PASS
   * - flat timing, ``shift``
     - met at both corners
   * - targets
     - utilization 0.596 / 0.451, dequeue latency 6, heap 0.500, drain 0.500, ingress
       1.000, PASS
   * - sustained
     - RTL and final netlists: ingress 1.000, heap 0.500, drain 0.500, latency 6, 2.00 ring
       turns, PASS
   * - hand-off
     - 20 views, standalone SDCs agree with the project's on 41,124 (partition) and 33,382
       (top) figures within 0.000 ps
   * - withdrawn shape
     - none names ``RM_IHPSG13_1P_512x64``

The stricter antenna deck
-------------------------

The kit's antenna deck with diodes counted only where they join at the gate's own layer
(``signoff help closing``) was run by hand on the top's trimmed GDS, in 24 minutes. It reads
sums from Metal1 of 441 at (1,742, 944) um, 301 at (1,630, 943), 269 at (1,744, 932), 250 at
(1,731, 935), 231 at (1,762, 916), 230 at (1,849, 939), 225 at (1,831, 935) and 223 at
(1,823, 928), against 200, where up to 220 may stand. The largest single-layer ratios are 294
on Metal3 and 234 on Metal4. Run 24's 473 and 228 on Metal4 are gone with its layout. The row
``project:antenna:strict`` stays in signoff/pending.

Pictures
--------

``runs/mirabelle_sch_route.png`` and ``doc/layout_small.png`` show the routed top after its
trim, and ``runs/sch_port_route.png`` the routed partition after its trim, each scaled to
70% from the flow's ``final_all.webp.png`` of run 26. The placement and trunk pictures are
still run 23's.

Not done
--------

* ``make signoff`` ends in failure while ``size`` is open, because it requires SIGNOFF PASS
  at both levels.
* The partition's lower slack against run 24 (+0.154 against +0.323 ns) was not traced.
* The trim's second near-limit pass buffers the same nets again (C7).
* The project scripts were not run again after the second sign-offs, whose layout is the
  same.
