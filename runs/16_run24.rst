Runs 24 and 25: both levels from an empty folder, the trim's near-limit rule, flat clock budgets and scan-hop buffers
=====================================================================================================================

Run 24 is one ``make signoff`` at 8 threads (``JOBS=8 NUM_CORES=8``) from an empty build
folder, started on commit 02aadcd at 02:47 on 2026-12-25. Three minutes in, the checkout was
brought to commit 202a46a, which changes the project's scripts, their tests and the
documents, and no input of a flow stage or of either sign-off. The partition's flow and
sign-off and the top's flow ran on 02aadcd's stages. Every project script ran on 202a46a.
``make signoff`` ended after 195 minutes with ``make signoff: failed: signoff-mirabelle_sch``
(see Sign-off below). On the same layout, the top's ``signoff run`` was then run
again on commit 971dcc4, whose signoff/pending no longer has the row under which nothing
failed (``--out build/signoff/mirabelle_sch_r24b``).

What is new against run 23
--------------------------

* The trim buffers, at its driver, every signal net whose driver carries more than 98% of its
  capacitance limit, before its timing repair and again after its hold repair
  (``::eco_near_limit`` in ``flow/tcl/eco_procs.tcl``). The rule had covered only the SRAM
  outputs, and run 23's top failed ``electrical`` on one register output at 300.7 fF against
  300 fF, which ``report_check_types -violators`` had not listed.
* The specification states clock budgets, and flat timing holds them
  (``scripts/flat_timing/budgets.py``). The middles of the two levels' register arrivals are
  now compared in flat timing, not by ``make targets``.

The flow's other inputs are those of run 23, and every stage ahead of the trim gave run 23's
figures at both levels. At the partition's, they are also run 21's.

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
     - +0.331 / -0.490
     - +0.451 / -0.258
   * - after the tree (``4_1_cts.log``)
     - +0.323 / 0.042
     - +0.327 / 0.050
   * - global route (``5_1_grt.log``)
     - +0.240 / 0.042
     - +0.303 / 0.050, overflow 0
   * - sign-off's extraction of the routed level, before the ECO
     - +0.080 / -0.056
     - -0.189 / 0.022
   * - the ECO's estimate (``eco estimated``)
     - +0.323 / 0.051
     - +0.170 / 0.080
   * - sign-off's extraction of the ECO's result (the trim's ``eco before``)
     - +0.323 / 0.050
     - +0.252 / 0.061
   * - the trim's estimate (``eco electrical``)
     - +0.323 / 0.050
     - +0.252 / 0.061
   * - whole sign-off
     - +0.32269 / 0.048549
     - +0.22439 / 0.072193

The ECO's estimate lay 0.000 ns (partition) and 0.082 ns (top) from sign-off's reading of its
result, within the 0.15 ns allowed, and the trim's 0.000 and 0.028 ns from sign-off's, within
0.05 ns. The top's global route lay 0.492 ns from sign-off before the ECO, against 0.3 ns
allowed, a listed miss traced below.

The trim's near-limit rule
--------------------------

``eco_near_limit_first.rpt`` in each trim folder lists the capacitance checks of all pins,
worst first. The first pass buffered one partition net and four top nets:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Driver pin (slow corner)
     - Load (fF)
     - Limit (fF)
   * - ``heap/level6/macro/A_DOUT[20]`` (partition)
     - 63.47
     - 64
   * - ``g_lane[0].u_dispatch.send_entry[14]$_DFF_P_/Q`` (top)
     - 300.69
     - 300
   * - ``g_lane[2].u_dispatch.send_entry[4]$_DFF_P_/Q`` (top)
     - 299.86
     - 300
   * - ``g_lane[2].u_dispatch.send_entry[10]$_DFF_P_/Q`` (top)
     - 297.29
     - 300
   * - ``g_lane[0].u_dispatch.send_entry[30]$_DFF_P_/Q`` (top)
     - 297.03
     - 300

The listing shows the run 23 pin as violated, at 300.69 fF. The second pass buffered the same
five nets again. After ``insert_buffer`` the driver keeps the split net's routed
extraction, so the listing still read the old load. Each of these nets now has two
``buf_8`` in series at its driver. Sign-off passed with them, but the second buffer does
nothing. This weakness is listed in the design review (row C7) and is not mended in this
run.

Sign-off
--------

Both whole sign-offs ran with ``--record``::

   sch_port: setup_slack_ns=0.32269 hold_slack_ns=0.048549 cell_area_um2=1.0453e+06 power_mw=49.035
   SIGNOFF PASS sch_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   mirabelle_sch (make signoff, commit 202a46a's signoff/pending):
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row mirabelle_sch:electrical: remove the row
   SIGNOFF FAIL mirabelle_sch (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The top's every electrical item passed. Only the pending row for run 23's pin was left, with
nothing under it. Commit 971dcc4 removes that row, and the top's sign-off on the same layout
then gave::

   mirabelle_sch: setup_slack_ns=0.22439 hold_slack_ns=0.072193 cell_area_um2=7.2759e+05 power_mw=242.64
   SIGNOFF PASS mirabelle_sch: 30 passed; not applicable: frozen, rebuilt, faults, record

``levels`` and the five outline goals passed. runs/signoff.csv holds run 24's figures of both
levels. The top's rows are equal in the two top runs.

Project scripts
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Project script (run 24)
     - Result
   * - ``make scan-shift``
     - pass: ``sch_port`` 2 chains of 4,340 flops; ``mirabelle_sch`` 11 chains (eight of
       4,340, two of 2,587, one of 1,438)
   * - ``make four-state``
     - pass
   * - ``make flat-timing``
     - pass: ``func`` slow setup +0.218 ns, hold 0.197 ns; fast setup +1.712 ns, hold
       0.051 ns; ``shift`` met at both corners; clock budgets met in both modes (below)
   * - ``make targets``
     - pass: utilization 0.601 (partition) and 0.451 (top's own area); the top tree's mean
       delay to the partition pins is 2.039 ns
   * - ``make sustained``
     - pass on the RTL and on both levels' final netlists
   * - ``make handoff``, ``make withdrawn``
     - pass: 20 views in ``build/handoff``, each stand-alone SDC agreeing with the
       project's. The withdrawn-shape check read 87 netlist, 34 LEF and 101 Liberty files,
       and none names the withdrawn shape. The top's parasitics came from ``make signoff``'s
       top sign-off, which failed only on the empty pending row, on the same layout

Clock budgets, flat, slow corner (``build/scripts/flat_timing/func/slow.log``), over the
standard-cell registers of ``clk_core``:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Run 24 (ns)
     - Budget (ns)
     - Verdict
   * - top registers (5,174)
     - 4.033 to 4.422
     -
     -
   * - partition registers, all four copies (34,720)
     - 3.948 to 4.652
     -
     -
   * - latest register
     - 4.652
     - 5.0
     - met
   * - spread over both levels
     - 0.704
     - 0.870
     - met
   * - middles of the two levels apart
     - 0.072
     - 0.261
     - met

Run 23's ``make targets`` put the middles 0.285 ns apart on the same tree. It added the
partition's own insertion, timed with its SDC's ``buf_4`` driving cell at the clock pin, to
the top's arrival at the pin, which already counts the top's ``buf_8`` there. Its latest
partition register, at 4.835 ns, lay 0.183 ns after the latest arrival of flat timing,
4.652 ns.

The global route against sign-off
---------------------------------

``scripts/correlation/compare.tcl`` of commit 971dcc4 (``COMPARE_COUNT=10``) timed the routed top of run 24
before its ECO (``frames16/6_final.odb``) on sign-off's slow extraction. It then timed it again
on the placement estimate, and on the global-route estimate after routing it globally again
with the flow's layer settings. The worst endpoint, ``u_config/refuses[26]``, read -0.189 ns
extracted, +0.956 ns placed and +0.321 ns on global route, where the flow's own stage had
read +0.303 ns. The same path in full (``report_checks -format full_clock_expanded`` on
both) splits the 0.510 ns:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part of the path to ``u_config/refuses[26]``
     - Extracted (ns)
     - Global route (ns)
     - Difference (ns)
   * - launch clock at ``u_ingress_fifo/head_data[59]``
     - 4.316
     - 4.281
     - 0.035
   * - ``head_data[59]`` clock to Q (sdfrbpq_1, load 0.302 / 0.232 pF)
     - 1.415
     - 1.204
     - 0.211
   * - the next five gates (two ``buf_2`` of 0.25 and 0.24 pF among them)
     - 2.911
     - 2.711
     - 0.200
   * - the rest of the data path
     - 3.617
     - 3.646
     - -0.029
   * - required time (capture clock, reconvergence, setup)
     - 12.071
     - 12.163
     - 0.092

The clock trunk, which run 23's record suspected, accounts for 0.127 ns of it. Most of the
rest is one net. ``head_data[59]``'s Q drives the buffer beside it and
the scan input of ``u_config/request_valid[2]`` 1,030 um to the east, at (1,996, 1,042) um,
along a route guided mostly on Metal5 (886 um). The extraction reads 0.302 pF on that net,
the global route 0.232 pF. The scan stitch (``flow/tcl/scan_stitch.tcl``) snakes through
bands of 50 um sorted by x, so a chain crosses every gap in its band in a single hop, here the
flow-table macros' strip. The functional net carries the scan wire's load. The next
``buf_2`` nets, 900 and 1,060 um long, read 6 to 7% more on extraction. A scan hop that
long should leave its driver through a buffer of its own, or the chain should be reordered
around gaps. Run 25, below, takes the first way.

The kit's stricter antenna deck
-------------------------------

The kit's antenna deck was run by hand on run 24's top GDS (``frames16_trim/6_final.gds``), in
the stricter form that counts a diode only where it joins at the gate's own layer. It took
24 minutes on one thread. It flags 11 gate shapes at five places, each under the rules of Metal4,
Metal5, TopMetal1 and TopMetal2 alike, since the deck's ratios add up from Metal1. The worst
two places are these:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Gate shape at (um)
     - Metal4 ratio
     - Metal1 to Metal4, summed
   * - (4,039, 943)
     - 473
     - 480
   * - (1,804, 1,381)
     - 228
     - 234

At the other three places, (1,677, 943), (1,852, 1,388) and (1,695, 943) um, the sums are 205,
214 and 225. Run 23 read the same two ratios, since the trim's five
changed nets lie elsewhere. The limit is 200, and up to 220 may stand. ``signoff`` does not
see these, and the diodes at the partition pins do not cover them. The miss stays in
signoff/pending (``project:antenna:strict``).

Run 25: buffers on the long scan hops
-------------------------------------

Commit 8a3a24c puts a ``sg13g2_buf_4`` behind every top scan hop over
200 um whose driver is a flop's Q. This is ``flow/tcl/scan_hop_buffers.tcl``, sourced after
the stitch at the top's placement, with ``SCAN_HOP_LIMIT = 200`` in the top's
``config.mk``. The partition's stages are unchanged. Run 25 ran ``make -f flow/Makefile
FRAMES=16 NUM_CORES=8 trim-mirabelle_sch`` on that content in a copy of run 24's build folder, at run 24's checkout path, so
that the partition and the top's synthesis and floorplan stayed as run 24 left them. The top
was redone from its placement. The placement buffered 16 hops, among them ``head_data[59]``
(1,054 um after global placement) and a synchronizer's first stage
(``u_ingress_fifo/u_write_sync.stage1[2]``, 1,956 um).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Top, slow corner (ns)
     - Run 24
     - Run 25
   * - placement (``3_place_summary.rpt``)
     - +0.451 / -0.258
     - +0.410 / -0.273
   * - global route (``5_1_grt.log``), overflow 0 in both
     - +0.303 / 0.050
     - +0.327 / 0.051
   * - sign-off's extraction before the ECO
     - -0.189 / 0.022
     - +0.237 / 0.032
   * - global route against sign-off before the ECO
     - 0.492 apart
     - 0.090 apart
   * - the ECO's estimate (``eco estimated``)
     - +0.170 / 0.080
     - +0.219 / 0.080
   * - sign-off's extraction of the ECO's result (the trim's ``eco before``)
     - +0.252 / 0.061
     - +0.235 / 0.075
   * - the trim's estimate (``eco electrical``)
     - +0.252 / 0.061
     - +0.235 / 0.075
   * - whole sign-off
     - +0.22439 / 0.072193
     - +0.23472 / 0.073234

Run 25's worst path before the ECO runs from ``u_ingress_fifo/head_data[52]`` to
``u_config/refuses[26]``, and detailed routing left no antenna fault. Its
pre-ECO sign-off missed ``electrical`` on two flow-table address slews and four dispatch
register outputs (up to 330.7 fF), which the ECO's electrical pass is there to repair.
The ECO's estimate lay 0.016 ns from sign-off's reading of its result, and the trim's
estimate 0.000 ns from the whole sign-off. The trim buffered two nets above 98% of their
limit, in each pass. The top's whole ``signoff run`` on run 25's layout, without
``--record``, gave::

   mirabelle_sch: setup_slack_ns=0.23472 hold_slack_ns=0.073234 cell_area_um2=7.2514e+05 power_mw=242.48
   SIGNOFF PASS mirabelle_sch: 31 passed; not applicable: frozen, rebuilt, faults

The partition's stages are those of run 24, whose sign-off stands for them, since their
inputs did not change. ``scripts/flat_timing/run func`` on run 25 met at both corners: slow setup
+0.235 ns and hold 0.197 ns, fast setup +1.834 ns and hold 0.051 ns. The clock budgets were
met too, with top registers at 4.114 to 4.461 ns and partition registers at 3.927 to
4.619 ns, so the latest register is at 4.619 ns, the spread is 0.692 ns and the middles are
0.014 ns apart. In ``shift`` it met at both corners, with hold 0.197 and 0.051 ns and
the same budgets. ``make scan-shift`` passed on all 11 top chains through the hop buffers,
and on the partition's 2 chains, and ``make four-state`` passed too. Targets, the sustained
run and the hand-off were not run on run 25.
runs/signoff.csv keeps run 24's figures.

Pictures
--------

``runs/mirabelle_sch_route.png`` and ``doc/layout_small.png`` show the routed top after its
trim, and ``runs/sch_port_route.png`` the routed partition after its trim. All three are
scaled down from the flow's ``final_all.webp.png`` of run 24. The placement and trunk pictures
are run 23's, and run 24 placed both levels and built the trunk with the same figures.

Not done
--------

* Run 24's top global route lay 0.492 ns from sign-off before the ECO, against 0.3 ns.
  Run 25 mends its cause, the long scan hops, but it is an incremental run with the top's
  sign-off and flat timing alone. No clean-checkout ``make signoff`` has run on commit
  8a3a24c or later.
* The trim's second near-limit pass buffers a net that its first pass has already buffered.
* The placement by region stays a listed miss (``project:placement:regions``).
