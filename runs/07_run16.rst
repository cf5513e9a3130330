Run 16: first make signoff through both levels' ECO
=====================================================

Run 16 is ``make signoff JOBS=14 NUM_CORES=8`` from synthesis, started on commit 65a80a1 with
the ECO of cf2c675 (the ECO had not reached its first level when that commit's change was
made, and it ran in both levels' ECOs). It is the first run in which the partition carries
the RTL of eb57f4e and in which the top is built by the stamped flow through its timing ECO.
The partition's sign-off was started by hand (``make signoff-sch_port JOBS=14``) as soon as its
ECO was done, beside the top's stages. Every stage ran at 8 threads.

Changes that went in
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Change
     - Report line that asked for it
     - Result in run 16
   * - The frame ring's ``beyond_limit`` register taken out (eb57f4e)
     - partition ``rtl``, run 12: ``37 of 8849 registers' next states differ from the RTL``
     - partition ``rtl`` fails only on the stale pending row (``nothing fails under the
       pending row sch_port:rtl: remove the row``); the row goes
   * - ECO: buffers ahead of each clock gate whose registers arrive early on average (cf2c675)
     - top ``slack``, run 15: ``u_ingress_fifo/read_pointer[1]`` to ``head_data[12]``, -1.2513 ns,
       with the head registers' clock 0.52 ns ahead of the free registers'
     - 3 buffers in the partition, 38 at the top; the ingress FIFO's read path is no longer
       among the top's failing endpoints

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage (flow's figures, both corners in one session)
     - Setup (ns)
     - Hold (ns)
   * - placement, slow / fast
     - -1.417 (TNS -8.58) / 2.658
     - -0.360 / -0.146 (ideal clocks)
   * - after the tree and repair (505 hold buffers)
     - -1.590 (TNS -34.35)
     - 0.040
   * - global route (0 overflow, 7 diodes)
     - -1.116 (TNS -7.08)
     - 0.046
   * - detailed route
     - 0 violations
     -
   * - sign-off extraction before the ECO
     - -1.661 (TNS -37.18)
     - -0.111
   * - ECO estimate (177 chained rebuffers out, 3 clock-gate buffers, 176 nets buffered)
     - -0.441 (TNS -1.72)
     - -0.111 before its hold repair

Whole sign-off on the ECO result (``make signoff-sch_port JOBS=14``), in
``build/signoff/sch_port/report.json``:

::

   FAIL  rtl          7 of 8 items passed
         fail pending/*: nothing fails under the pending row sch_port:rtl: remove the row
   OPEN  slack        fail setup/func/slow_1p08V_125C: -1.0335 ns (at least 0),
         drain.walk_left[0]$_DFFE_PN0P_/Q to drain.walk_left[9]$_DFFE_PN0P_/D;
         16 of 17971 endpoints miss, by 4.583 ns in all
   PASS  drc          3 of 3 items passed, 3032 s
   PASS  lvs, gatesim (24 of 24), routing, electrical (19 of 19), mutants, coverage, ir,
         power, equiv, crossings, and the rest: 26 checks
   SIGNOFF FAIL sch_port (not signed off): 26 passed; failed: rtl; open: slack

The only failing item of ``rtl`` is the pending row that the fix made stale; the row is
removed, so the next sign-off of this layout ends in SIGNOFF OPEN (slack). Hold is met (0.004
ns). Figures of this run are in ``runs/signoff.csv``: 37,053 logic cells (buffers and ties
aside), 1,055,940 um2 of cells, 49.98 mW. Scan shift passes through both chains of 4,340
flops. The layout picture is ``runs/sch_port_route.png``.

The worst path is the drain's walk counter through the enqueue classification and the frame
ring's list select again. Two of its nets are long: ``ring/_5547_`` (``nand4_1``) drives 93 fF
to a load 480 um away in 1.44 ns, and ``_0908_`` (``nand2_2``) drives 170 fF to a load 740 um
away. Before the ECO the second net went through two rebuffers; the ECO took them out as part
of a chain, and its own estimate (-0.441 ns) did not see the bare net that sign-off then read.

Trial: chains over 200 um kept (commit 2c224f1)
-----------------------------------------------

The ECO of 2c224f1 removes a rebuffer chain only where the chain's driver and loads lie
within 200 um. Run by hand on run 16's routed partition (same input, same sign-off SPEFs, 8
threads, into ``frames16_trial``), it took out 25 chains (168 rebuffers) and kept 3, and its
incremental detailed route ended with 0 violations. ``signoff run signoff/sch_port.toml --only
timing -D eco=_trial``:

::

   PASS  electrical   19 of 19 items passed
   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.13509 ns (at least 0),
         heap/level6/macro/A_DOUT[14] to heap/stage_left[142]$_DFF_P_/D;
         6 of 17971 endpoints miss, by 0.357 ns in all
   figures: setup_slack_ns=-0.13509 hold_slack_ns=0.000747

This trial layout had no DRC, LVS or function check, and the top of run 16 was not built on
it. The next run of ``make signoff`` builds both levels with it.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage (flow's figures)
     - Setup (ns)
     - Hold (ns)
   * - placement, slow / fast
     - -0.158 (TNS -0.30) / 1.748
     - -0.165 / -0.076 (ideal clocks)
   * - after the tree and repair (1,450 hold buffers)
     - -0.410 (TNS -4.21)
     - 0.042
   * - global route (0 overflow)
     - -0.773 (TNS -12.38)
     - 0.049
   * - detailed route
     - 0 violations
     -
   * - sign-off extraction before the ECO
     - -1.187 (TNS -14.35)
     - -0.130
   * - ECO estimate (123 chained rebuffers out, 38 clock-gate buffers, 156 nets buffered,
       182 hold buffers)
     - -0.475 (TNS -2.65)
     - 0.050 (after its hold repair)

The top's stages from synthesis through its ECO took 40 minutes; the ECO's incremental
detailed route ended with 0 violations.

Whole sign-off of the top on its ECO result, started by ``make signoff`` as soon as the top's
ECO was done (``build/signoff/mirabelle_sch/report.json``):

::

   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.39506 ns, u_stamp/read_data[0]$_DFF_P_/Q
                      to u_stamp/delta5[8]$_DFF_P_/D; 28 of 13908 endpoints miss
                      fail hold/func/fast_1p32V_m40C: -0.020066 ns, g_lane[2].u_dispatch.send_entry[44]
                      to g_lane[2].u_dispatch.g_entry[7].word[44] (SCD); 4 of 13881 endpoints miss
   OPEN  electrical   slew 2, capacitance 3, fanout 2 pins over at the slow corner
   ERROR lvs          11 of 12 items passed: error inside/sch_port nothing shows that this macro
                      is clean: give its SPICE as netlist, or give its gds and sign that off first
   OPEN  drc          2 of 3 items passed: error run: klayout had not finished after 180 minutes
                      (patience = 3 triples every time-out); see .../drc/extra4.log
   FAIL  levels       fail sch_port no run of its own has judged this GDS
   PASS  gatesim (24 of 24), routing, crossings (7 of 7), equiv, rtl, structure, grid, antenna,
         ir, power, placement, macros, bench, coverage, mutants, clocks, sdc, constrained,
         exceptions, corners, parasitics, size (18,899 cells), goals: 25 checks
   SIGNOFF FAIL mirabelle_sch (not signed off): 25 passed; failed: lvs, levels;
         open: drc, slack, electrical

The ingress FIFO's read path, the worst path of runs 11 to 15, is not among the failing
endpoints. Setup improved from -1.251 ns (run 15, before an ECO) to -0.395 ns, hold from
-0.094 / -0.081 ns to -0.006 / -0.020 ns, and the electrical misses from 65 pins to 7.

``lvs`` errs on the partition because the partition's sign-off was running beside the top's
and had not yet finished. ``signoff run signoff/mirabelle_sch.toml --only lvs`` after the
partition's run ended passed (12 of 12 items). ``levels`` fails because the partition's own
run of this GDS ended in SIGNOFF FAIL.

``drc``: the latch-up deck (``extra4``) ran past the time-out of 180 minutes, so the check has
no marker verdict. Of the decks that finished, the back-end deck marks 16,384 off-grid Metal1
pin shapes (``metal1_pin_Offgrid``, the report's limit), all in the four bands of the partitions'
SRAM macros along their upper and lower edges; the one traced (x 3,800.891, y 2,248.58 um) lies
inside u_port1's level-7 heap macro. The kit's own layout of
``RM_IHPSG13_1P_64x64_c2_bm_bist`` has 1,142 off-grid Metal1 pin edges (5 nm grid) and
``RM_IHPSG13_1P_256x64_c2_bm_bist`` 1,334; the partition's own check takes both as black boxes
and the top's check reads them inside the partition's GDS. The well deck marks NW.b1, NBL.c
and NBL.d (10 markers) in the 0.91 um gap between the flow table's two macros (x 745.49 to
746.40 um), which ``flow/tcl/mirabelle_sch_macros.tcl`` places side by side. The project's
``signoff/mirabelle_sch.toml`` now sets ``patience = 8``, so that the deck can finish.

Trial at the top: the ECO of 2c224f1 on run 16's routed top (15 chains out, 3 kept) gave
-0.415 ns setup and -0.014 ns hold at sign-off (``--only timing``), against -0.395 ns and
-0.020 ns with the ECO of the run; the chains do not cause the top's miss.

Trial, second ECO round: the ECO of 2c224f1 run again on the partition trial's result (its
own estimate before the round equalled sign-off's -0.135 ns) added 27 buffers and estimated
-0.414 ns; sign-off read -0.4417 ns (heap level-6 macro read into ``heap/stage_left``), worse
than one round. A second round is not in the flow.

Project scripts
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Result on run 16
   * - ``scripts/scan_shift/run``
     - sch_port 2 chains of 4,340 pass; top 11 chains pass
   * - ``make four-state``
     - pass
   * - ``scripts/flat_timing/run func``
     - slow: setup -1.033 ns, hold -0.034 ns (input ``deq_ready[0]`` into
       ``g_lane[0].u_deq_edge.read_pointer[0]``), clk_core insertion 3.437 to 5.579 ns (skew
       2.142 ns); fast: setup 1.848 ns, hold -0.020 ns; missed
   * - ``scripts/flat_timing/run shift``
     - setup met (19.160 / 21.041 ns), hold -0.034 / -0.020 ns; missed
   * - ``scripts/targets/run``
     - utilization 0.607 (partition) and 0.484 (top's own area), met; dequeue latency 6, met;
       insertion difference across the levels 2.165 ns against 0.261 ns, missed (top
       2.879 to 5.919 ns, partition 1.665 to 2.804 ns)

``make signoff`` ended with ``failed: signoff-sch_port signoff-mirabelle_sch flat-timing
targets``. Its flat timing stopped after the ``func`` mode, which missed, and the ``shift`` row
above was run by hand; ``make flat-timing`` now runs both modes (2c224f1). The routed top is
``runs/mirabelle_sch_route.png`` and ``doc/layout_small.png``; the routed partition
``runs/sch_port_route.png``. Both replace the pictures of runs 12 and 15.
