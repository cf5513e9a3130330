Mirabelle-SCH run table
=======================

Each run that decided something has a record in this folder. Placement figures are at the
slow corner (1.08 V, 125 C) in mode ``func``, with placement parasitics, ideal clocks, scan
flops and clock gates in, 5% derate and the setup uncertainty of the constraints. Hold is
given as slow / fast. Top-level figures of runs 3 to 9 are estimates on the partition's placed
views; later top-level runs are on its routed views. Overflow is measured at global routing and
DRC from detailed routing on, so placement-only runs have neither.

.. list-table::
   :header-rows: 1
   :widths: 12 8 12 10 10 8 8 10 8 7 10 8

   * - Run
     - Date
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - ``01_plan_outline``
     - 2026-12-22
     - RTL before 7443cfe, FRAMES 32
     - ``sch_port``
     - global placement, stopped (GPL-0301)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 967,327 (synthesis, incl. macros)
     - 39,256
   * - ``02_first_placement`` (run 3)
     - 2026-12-22
     - 7443cfe, FRAMES 32, flow before 37171fc
     - ``sch_port``
     - placement
     - -3.019
     - -385.952
     - -0.481 / -0.199
     - not reached
     - not reached
     - 901,151 placed cells
     - 51,979
   * - ``02_first_placement`` (run 3)
     - 2026-12-22
     - 7443cfe, FRAMES 32, flow before 37171fc
     - ``mirabelle_sch``
     - placement
     - -0.371
     - -8.588
     - -0.047 / -0.035
     - not reached
     - not reached
     - 626,592 placed cells
     - 30,097
   * - ``03_frames16_placement`` (run 4)
     - 2026-12-22
     - 7443cfe, FRAMES 16, flow of 37171fc
     - ``sch_port``
     - placement
     - -3.107
     - -343.8
     - -0.468 / -0.191
     - not reached
     - not reached
     - 859,449 placed cells
     - 49,429
   * - ``03_frames16_placement`` (run 4)
     - 2026-12-22
     - 7443cfe, FRAMES 16, flow of 37171fc
     - ``mirabelle_sch``
     - placement
     - -0.239
     - -0.844
     - -0.149 / -0.049
     - not reached
     - not reached
     - 621,818 placed cells
     - 29,792
   * - ``04_partition_clock_tree_and_route`` (run 5)
     - 2026-12-22
     - 3d5cfda
     - ``sch_port``
     - placement
     - -1.677
     - -24.3
     - not recorded
     - not reached
     - not reached
     - not recorded
     - not recorded
   * - ``04_partition_clock_tree_and_route`` (run 6)
     - 2026-12-22
     - 91551bd, flow of 7ac7aad
     - ``sch_port``
     - placement
     - -0.530
     - -4.461
     - -0.474 / -0.195 (ideal clocks)
     - not reached
     - not reached
     - 910,644 placed cells
     - 51,062
   * - ``04_partition_clock_tree_and_route`` (run 6)
     - 2026-12-22
     - 91551bd, flow of 7ac7aad
     - ``sch_port``
     - global route (flow's figures, both corners)
     - -0.028
     - -0.047
     - 0.040
     - 0
     - not reached
     - not recorded
     - 54,960
   * - ``04_partition_clock_tree_and_route`` (run 6)
     - 2026-12-22
     - 91551bd, flow of 7ac7aad
     - ``mirabelle_sch``
     - placement (on partition placed views)
     - -0.261
     - -3.580
     - -0.048 / -0.045
     - not reached
     - not reached
     - 624,217 placed cells
     - 29,922
   * - ``04_partition_clock_tree_and_route`` (run 6)
     - 2026-12-22
     - 91551bd, flow of 7ac7aad
     - ``sch_port``
     - detailed route, GDS (flow's SPEF, both corners)
     - -0.357
     - -1.768
     - -0.109 / -0.066
     - 0
     - 0 (router)
     - not recorded
     - not recorded
   * - ``frames_sweep``, FRAMES 16
     - 2026-12-22
     - 7443cfe
     - ``sch_port``
     - synthesis
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 960,796
     - 39,386
   * - ``frames_sweep``, FRAMES 24
     - 2026-12-22
     - 7443cfe
     - ``sch_port``
     - synthesis
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 975,553
     - 40,339
   * - ``frames_sweep``, FRAMES 32
     - 2026-12-22
     - 7443cfe
     - ``sch_port``
     - synthesis
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 993,887
     - 41,533
   * - ``frames_sweep``, FRAMES 48
     - 2026-12-22
     - 7443cfe
     - ``sch_port``
     - synthesis
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 1,023,332
     - 43,395
   * - ``frames_sweep``, FRAMES 64
     - 2026-12-22
     - 7443cfe
     - ``sch_port``
     - synthesis
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 1,050,656
     - 45,287
   * - ``05_first_full_pass`` (run 7)
     - 2026-12-23
     - 382ddbb
     - ``sch_port``
     - routed, first ECO, whole sign-off
     - -0.519 (sign-off)
     - -7.36 (before ECO -13.66)
     - met / met
     - 0
     - 4 (NW.b1)
     - 1,051,739 (sign-off)
     - 55,064
   * - ``05_first_full_pass`` (run 9)
     - 2026-12-23
     - 8c474dd, macro gap 0.96 um
     - ``sch_port``
     - routed, ECO, sign-off timing
     - -0.025 (sign-off)
     - -0.025
     - met / met
     - 0
     - not run
     - not read
     - not read
   * - ``05_first_full_pass`` (run 11)
     - 2026-12-23
     - 0a11505
     - ``sch_port``
     - routed, ECO, whole sign-off
     - -0.739 (sign-off)
     - -5.447
     - met / met
     - 0
     - 0
     - 1,057,561 (sign-off)
     - 55,280
   * - ``05_first_full_pass`` (run 11)
     - 2026-12-23
     - 0a11505
     - ``mirabelle_sch``
     - placement
     - -0.319
     - -3.033
     - -0.173 / -0.568 (ideal clocks)
     - not reached
     - not reached
     - 629,350 placed cells
     - 30,046
   * - ``05_first_full_pass`` (run 11)
     - 2026-12-23
     - 0a11505
     - ``mirabelle_sch``
     - routed, before the ECO, whole sign-off
     - -3.331 (sign-off)
     - -180.9
     - -0.020 (fast)
     - 0
     - not finished
     - not read
     - not read
   * - ``06_run12`` (run 12)
     - 2026-12-23
     - RTL 7d00d8a, flow 0699224
     - ``sch_port``
     - routed, ECO, whole sign-off
     - -0.313 (sign-off)
     - -0.398
     - 0.208 / 0.011
     - 0
     - 0
     - 1,053,125 (sign-off)
     - 55,107
   * - ``06_run12`` (run 12)
     - 2026-12-23
     - 25119be
     - ``mirabelle_sch``
     - clock tree, global route stopped
     - -2.351 (after the tree)
     - -27.8
     - 0.040
     - 7,065 (trial)
     - not reached
     - 810,110 placed cells
     - 34,671
   * - ``06_run12`` (run 13)
     - 2026-12-23
     - 8b6fc9c
     - ``mirabelle_sch``
     - clock tree, global route stopped
     - -2.041 (after the tree)
     - -23.9
     - 0.039
     - not converged
     - not reached
     - 813,604 placed cells
     - 34,882
   * - ``06_run12`` (run 14)
     - 2026-12-23
     - 8b6fc9c with trees of buf_8
     - ``mirabelle_sch``
     - global route
     - -0.763 (after the tree)
     - -15.7
     - 0.046
     - 17
     - not reached
     - 753,373 placed cells
     - 34,884
   * - ``06_run12`` (run 15)
     - 2026-12-23
     - 9978bf5
     - ``mirabelle_sch``
     - routed, GDS, sign-off before the ECO (drc not finished)
     - -1.251 (sign-off)
     - -9.888
     - -0.094 / -0.081
     - 0
     - 0 (router)
     - not read
     - not read

   * - ``07_run16`` (run 16)
     - 2026-12-23
     - 65a80a1 with the ECO of cf2c675
     - ``sch_port``
     - routed, ECO, GDS, whole sign-off (SIGNOFF FAIL: rtl on a stale pending row, slack)
     - -1.034 (sign-off)
     - -4.583
     - 0.004
     - 0
     - 0 (sign-off)
     - 1,055,940 (sign-off)
     - 37,053 logic
   * - ``07_run16`` (run 16)
     - 2026-12-23
     - 65a80a1 with the ECO of cf2c675
     - ``mirabelle_sch``
     - routed, ECO, GDS, whole sign-off (SIGNOFF FAIL: lvs, levels; drc not finished)
     - -0.395 (sign-off)
     - -4.747
     - -0.006 / -0.020
     - 0
     - not finished
     - 771,940 (sign-off)
     - 18,899 logic
   * - ``08_run17`` (run 17)
     - 2026-12-23
     - 166b7ed (RTL of 6280ea4)
     - ``sch_port``
     - routed, ECO, GDS, whole sign-off (SIGNOFF OPEN: slack)
     - -0.133 (sign-off)
     - -0.301
     - 0.003
     - 0
     - 0 (sign-off)
     - 1,056,200 (sign-off)
     - 37,053 logic
   * - ``08_run17`` (run 17)
     - 2026-12-23
     - 166b7ed (RTL of 6280ea4)
     - ``mirabelle_sch``
     - routed, ECO, GDS, whole sign-off (SIGNOFF FAIL: drc and lvs on stale pending rows;
       slack, electrical, levels open)
     - -0.192 (sign-off)
     - -0.414
     - 0.011
     - 0
     - 0 (sign-off)
     - 781,470 (sign-off)
     - 19,060 logic
   * - ``09_sustained``
     - 2026-12-24
     - bench of e662d46, run on c85e5a9 (RTL) and 38ea7d3 (netlists)
     - both levels
     - sustained simulation on the RTL and on both final netlists (``_trim``): 1.000
       descriptors and 0.500 heap operations and walks per cycle, latency 6, 2 ring turns
     - not measured (zero delay)
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 55,003 / 35,924 kit cells in the netlists
   * - ``10_run18`` (run 18)
     - 2026-12-24
     - 80c634d (flow), RTL of 6280ea4, bench of 7e08c7d
     - ``sch_port``
     - routed, ECO, trim, GDS, whole sign-off and ``--release`` (SIGNOFF PASS)
     - +0.009 (sign-off)
     - 0
     - 0.049
     - 0
     - 0 (sign-off)
     - 1,056,349 (sign-off)
     - 37,053 logic
   * - ``10_run18`` (run 18)
     - 2026-12-24
     - 5966bb5 (flow), RTL of 6280ea4, bench of 7e08c7d
     - ``mirabelle_sch``
     - routed, ECO, trim, GDS, whole sign-off (SIGNOFF PASS) and ``--release``
     - +0.036 (sign-off)
     - 0
     - 0.025
     - 0
     - 0 (sign-off)
     - 781,471 (sign-off)
     - 19,060 logic
   * - ``11_run19`` (run 19)
     - 2026-12-24
     - 8bd2b6e (flow; started on c9cd3e6), RTL of 6280ea4, bench of 7e08c7d
     - ``sch_port``
     - routed, ECO, trim, GDS, whole sign-off (SIGNOFF PASS); placed +0.314
     - +0.188 (sign-off)
     - 0
     - 0.038
     - 0
     - 0 (sign-off)
     - 1,044,416 (sign-off)
     - 37,053 logic
   * - ``11_run19`` (run 19)
     - 2026-12-24
     - 8bd2b6e (flow; started on c9cd3e6), RTL of 6280ea4, bench of 7e08c7d
     - ``mirabelle_sch``
     - routed, ECO, trim, GDS, whole sign-off (SIGNOFF PASS); placed +0.532
     - +0.118 (sign-off)
     - 0
     - 0.031
     - 0
     - 0 (sign-off)
     - 753,667 (sign-off)
     - 19,060 logic
   * - ``12_rc_fit``
     - 2026-12-24
     - 48e95fe, on run 18's layouts
     - both levels
     - per-layer RC fit against sign-off's extraction, not used by the flow
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - ``13_clock_gate_enables``
     - 2026-12-24
     - 01cca1b, on run 19's databases
     - ``mirabelle_sch``
     - the top's worst path before its ECO traced to the tree's clock-gate moves; sign-off
       -0.959 against +2.508 at global route
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - ``14_run21`` (run 20)
     - 2026-12-24
     - 01cca1b, one ``make signoff``
     - both levels
     - routed, ECO, trim, GDS, whole sign-off (SIGNOFF PASS at both levels), equal to run 19
     - +0.188 / +0.118 (sign-off)
     - 0
     - 0.038 / 0.031
     - 0
     - 0 (sign-off)
     - 1,044,416 / 753,667 (sign-off)
     - 37,053 / 19,060 logic
   * - ``14_run21`` (run 21)
     - 2026-12-24
     - 5ded4ed, one ``make signoff``
     - ``sch_port``
     - routed, ECO, trim, GDS, whole sign-off (SIGNOFF PASS); placed +0.331
     - +0.323 (sign-off)
     - 0
     - 0.049
     - 0
     - 0 (sign-off)
     - 1,045,260 (sign-off)
     - 37,053 logic
   * - ``14_run21`` (run 21)
     - 2026-12-24
     - 5ded4ed, one ``make signoff``
     - ``mirabelle_sch``
     - routed, ECO, trim, GDS, whole sign-off (SIGNOFF PASS); placed +0.451
     - +0.156 (sign-off)
     - 0
     - 0.023
     - 0
     - 0 (sign-off)
     - 759,929 (sign-off)
     - 19,060 logic
   * - ``15_run22`` (run 22)
     - 2026-12-24
     - c30268c, ``make signoff`` in run 21's folder
     - both levels
     - partition ECO, trim, sign-off (SIGNOFF PASS); top to sign-off (SIGNOFF FAIL, trunk
       names), placed +0.699
     - +0.323 / not valid (sign-off)
     - 0
     - 0.049 / not valid
     - 0
     - 0 (sign-off)
     - 1,045,260 / 728,060 (sign-off)
     - 37,053 / 20,365 synthesis
   * - ``15_run22`` (run 23)
     - 2026-12-25
     - cc5c416, ``make signoff`` in run 22's folder
     - ``mirabelle_sch``
     - routed, ECO, trim, GDS, whole sign-off (SIGNOFF FAIL on ``electrical`` alone);
       placed +0.451
     - +0.224 (sign-off)
     - 0
     - 0.072
     - 0
     - 0 (sign-off)
     - 727,404 (sign-off)
     - 20,365 synthesis
   * - ``16_run24`` (run 24)
     - 2026-12-25
     - 02aadcd (scripts 202a46a), ``make signoff`` from an empty folder
     - both levels
     - routed, ECO, trim, GDS, whole sign-off: partition SIGNOFF PASS; top SIGNOFF PASS on
       971dcc4's pending rows (FAIL on a row left empty by ``make signoff``); placed
       +0.331 / +0.451
     - +0.323 / +0.224 (sign-off)
     - 0
     - 0.049 / 0.072
     - 0
     - 0 (sign-off)
     - 1,045,280 / 727,593 (sign-off)
     - 40,176 / 20,365 (sign-off's synth_cells)
   * - ``16_run24`` (run 25)
     - 2026-12-25
     - 8a3a24c content, ``make -f flow/Makefile trim-mirabelle_sch`` in a copy of run 24's
       folder
     - ``mirabelle_sch``
     - redone from placement: routed, ECO, trim, GDS, whole sign-off (SIGNOFF PASS, not
       recorded); placed +0.410, global route +0.327
     - +0.235 (sign-off)
     - 0
     - 0.073
     - 0
     - 0 (sign-off)
     - 725,140 (sign-off)
     - 20,365 (sign-off's synth_cells)
   * - ``17_run26`` (run 26)
     - 2026-12-25
     - b15aaee (bench a33cdb8), ``make signoff`` from an empty folder; sign-offs again on
       eb594fb
     - both levels
     - routed, ECO, trim, GDS, whole sign-off: partition SIGNOFF OPEN (``size``); top
       SIGNOFF FAIL (``mutants``, ``crossings``), then SIGNOFF OPEN
       (``size``) at both levels on eb594fb; placed
       +0.156 / +0.053
     - +0.154 / +0.227 (sign-off)
     - 0
     - 0.050 / 0.078
     - 0
     - 0 (sign-off)
     - 1,037,802 / 726,840 (sign-off)
     - 40,244 / 20,609 (sign-off's synth_cells)
   * - ``18_run27`` (run 27)
     - 2026-12-26
     - 3c0c354 (bench dcc6e93), ``make signoff`` from an empty folder
     - both levels
     - routed, ECO, trim, GDS, whole sign-off: SIGNOFF OPEN (``size``) at both levels;
       placed +0.156 / +0.306
     - +0.215 / +0.160 (sign-off)
     - 0
     - 0.050 / 0.076
     - 0
     - 0 (sign-off)
     - 1,040,649 / 729,400 (sign-off)
     - 40,244 / 20,609 (sign-off's synth_cells)
   * - ``19_run28`` (run 28)
     - 2026-12-27
     - flow e2ab442 to c8baedc (bench dcc6e93), ``make signoff`` from an empty folder
     - both levels
     - routed, ECO, trim, GDS, whole sign-off: SIGNOFF OPEN (``size``) at both levels;
       placed +0.156 / +0.220
     - +0.276 / +0.198 (sign-off)
     - 0
     - 0.050 / 0.079
     - 0
     - 0 (sign-off)
     - 1.0411e6 / 724,377 (sign-off)
     - 40,244 / 20,609 (sign-off's synth_cells)

Synthesis areas include the four macros (287,339 um2). Placed areas are standard cells
after scan replacement and repair, without macros. Cell counts include buffers. The top's
run 4 WNS and TNS are from ``scripts/placed_timing.sh mirabelle_sch func``. The flow's own
summary, in the mode that leaves ``scan_en`` and ``scan_mode`` free, gives -0.641 ns and
-1.726 ns (see the run 4 record). Run 3 was measured in that mode only, so its top figures
are the flow's summary.
