Run 17: the stamp's loop without reductions, both levels through their ECOs
==========================================================================

Run 17 builds both levels from synthesis on the content of commit 166b7ed (RTL of 6280ea4,
flow of e051133, bench of f275a66), every stage at 8 threads. The partition's flow ran as
``make -f flow/Makefile eco-sch_port views-sch_port``; its sign-off
(``make signoff-sch_port``) then ran beside the top's flow
(``make -f flow/Makefile eco-mirabelle_sch``), and ``make signoff JOBS=14 NUM_CORES=8``
followed once both had ended, which was to find every stage up to date but the top's sign-off
and the project's scripts. The partition's netlist and every stage up to its detailed route
repeat run 16 exactly (same figures at every stage); its RTL is unchanged, and only
``sch_stamp.v`` of the top changed.

That ``make signoff JOBS=14`` was stopped within a minute: the partition's sign-off had run
at 7 jobs, the job count was part of the stage's command, and the stage started again, which
emptied ``build/signoff/sch_port``. The partition's sign-off was run again at 14 jobs
(``make signoff-sch_port JOBS=14``, SIGNOFF OPEN as before), and the rest by their own targets:
``make signoff-mirabelle_sch JOBS=14``, ``make scan-shift four-state flat-timing targets``. So no
single ``make signoff`` ran end to end in run 17. The Makefile now keeps the job count out of
the stage's command.

Changes that went in
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Change
     - Report line that asked for it
     - Result in run 17
   * - The stamp's finish-time loop decides start, clamp and scrub from the sign bits of
       sums (6280ea4); ``make stamp-ranges`` proves the new tests equal to the specification's
       ranges
     - top ``slack``, run 16: ``-0.39506 ns, u_stamp/read_data[0]$_DFF_P_/Q to
       u_stamp/delta5[8]$_DFF_P_/D; 28 of 13908 endpoints miss``
     - no stamp endpoint among the top's failing ones; the spine grows by one pair of rows
       (die 4,504.64 x 2,308.00 um)
   * - ``+test=stamp`` checks a finish just short of the clamp (f275a66)
     - mutant 17 of the top's draw on 6280ea4 survived: ``bit 27 of ... u_stamp.cost_limit
       inverted``
     - caught by ``test=stamp``; top mutants pass (``--only mutants``, and the whole sign-off)
   * - The flow table's macros stand 4.75 um apart (e051133)
     - top ``drc``, run 16: NW.b1, NBL.c and NBL.d in the 0.91 um gap
     - top ``drc`` passes (no marker)
   * - A second pass of the ECO's electrical buffering after its timing repair, with slew
       buffers halfway to the slow load (e051133)
     - top ``electrical``, run 16: 2 slew, 3 capacitance, 2 fanout pins
     - second pass: 1 net in the partition, 43 at the top; the top's fanout misses are gone,
       2 slew and 4 capacitance pins remain (the enable of an ingress FIFO word's clock gate,
       2.663 ns against 2.507 ns; dispatch send registers driving up to 353 fF against 300 fF)
   * - The top's ECO keeps a hold margin of 0.08 ns (e051133)
     - top ``slack``, run 16: ``hold/func/fast_1p32V_m40C: -0.020066 ns``
     - top hold met at every corner and mode (0.011 ns)
   * - The top's sign-off leaves out the kit's extra rules (``[decks] extra_rules = false``),
       as a release above 10,000 cells does (e051133)
     - top ``drc``, run 16: the latch-up deck had not finished after 180 minutes
     - the top's ``drc`` took 661 s; the note says ``the kit's extra rules were not run``. The
       partition's own run still runs them (3 of 3 items, 3,242 s)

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
   * - global route (0 overflow)
     - -1.116 (TNS -7.08)
     - 0.046
   * - detailed route
     - 0 violations
     -
   * - sign-off extraction before the ECO
     - -1.661 (TNS -37.18)
     - -0.111
   * - ECO estimate (25 rebuffer chains out with 168 cells and 3 kept, 3 clock-gate buffers,
       5 + 1 nets over a limit and 173 slow nets buffered, 781 nets rerouted)
     - -0.602 (TNS -4.07)
     - 0.050 (after its hold repair)

The ECO's incremental detailed route ended with 0 violations.

Whole sign-off of the partition on the ECO result (``make signoff-sch_port JOBS=14``,
``build/signoff/sch_port/report.json``):

::

   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.13309 ns (at least 0),
         heap/level6/macro/A_DOUT[14] to heap/stage_left[142]$_DFF_P_/D;
         4 of 17971 endpoints miss, by 0.3008 ns in all
   PASS  drc          3 of 3 items passed, 3242 s
   PASS  lvs (11 of 11), gatesim (24 of 24), electrical (19 of 19), rtl, equiv, routing,
         mutants, coverage, ir, power, crossings and the rest: 27 checks
   SIGNOFF OPEN sch_port (not signed off): 27 passed; open: slack

Hold is met (0.003 ns). Figures: 37,053 logic cells (buffers and ties aside), 1,056,200 um2
of cells, 49.99 mW. The timing result equals the trial of run 16 on the same routed partition
(-0.135 ns there, -0.133 ns here): the four failing endpoints read the heap's level-6 64x64
macro, whose read data leave 5.44 ns after its clock pin at the slow corner; on the worst path
an ``o21ai_1`` drives 47 fF in 0.72 ns. The ECO's own estimate was -0.602 ns, so its setup
repair stopped on paths that sign-off does not see as failing. The picture is
``runs/sch_port_route.png``.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage (flow's figures)
     - Setup (ns)
     - Hold (ns)
   * - placement, slow / fast
     - -0.050 (TNS -0.23) / 1.722
     - -0.155 / -0.076 (ideal clocks)
   * - after the tree and repair (342 hold buffers)
     - -0.271 (TNS -3.78)
     - 0.036
   * - global route (0 overflow)
     - 0.074
     - -0.018
   * - detailed route
     - 0 violations
     -
   * - sign-off extraction before the ECO
     - -1.425 (TNS -15.65)
     - -0.016
   * - ECO estimate (3 rebuffer chains out with 6 cells and 2 kept, 44 clock-gate buffers,
       113 + 43 nets over a limit and 93 slow nets buffered, 1,617 nets rerouted)
     - 0.072 (TNS 0)
     - 0.080 (after its hold repair)

The ECO's incremental detailed route ended with 0 violations.

Whole sign-off of the top on its ECO result (``make signoff-mirabelle_sch JOBS=14``, started
after the partition's run had ended; ``build/signoff/mirabelle_sch/report.json``):

::

   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.19221 ns (at least 0),
                      u_ingress_fifo/head_data[68]$_DFF_P_/Q to u_config/refuses[10]$_DFFE_PN0P_/D;
                      5 of 14028 endpoints miss, by 0.4143 ns in all
   OPEN  electrical   slew 2 and capacitance 4 pins over at the slow corner
   FAIL  drc          3 of 4 items passed, 661 s: fail pending/*: nothing fails under the pending
                      row mirabelle_sch:drc: remove the row
                      note: black boxes, not checked inside: sch_port (passed in
                      build/signoff/sch_port/report.json)
                      note: the kit's extra rules were not run: decks.extra_rules is false
   FAIL  lvs          11 of 12 items passed: fail pending/*: nothing fails under the pending row
                      mirabelle_sch:lvs: remove the row
   OPEN  levels       fail sch_port: build/signoff/sch_port/report.json says OPEN
   PASS  gatesim (seeds 1 to 3 and ones), crossings (23), equiv, rtl, structure, grid,
         antenna, ir, power, placement, macros, routing, bench, coverage, mutants, clocks,
         sdc, constrained, exceptions, corners, parasitics, size (19,060 cells), goals: 25 checks
   SIGNOFF FAIL mirabelle_sch (not signed off): 25 passed; failed: drc, lvs;
         open: slack, electrical, levels

``drc`` and ``lvs`` fail only on their pending rows, which the run found stale; both rows are
removed, so the next sign-off of this layout ends in SIGNOFF OPEN (slack, electrical, levels).
With the partition's own run passed, the top takes the partition as a black box in both
checks; the off-grid pin shapes of the kit's SRAMs inside the partition (run 16) are not
read. Hold is met (0.011 ns). No stamp endpoint misses; the worst path now runs from the
ingress FIFO's head word through the refusal decode into the configuration block's refuse
counter, where a ``buf_4`` and an ``inv_8`` each drive 460 fF. Figures: 19,060 logic cells,
781,470 um2 of cells, 250.61 mW (the four partitions' runs included). The picture is
``runs/mirabelle_sch_route.png`` and ``doc/layout_small.png``.

Project scripts
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Result on run 17
   * - ``make scan-shift``
     - sch_port 2 chains of 4,340 pass; top 11 chains pass
   * - ``make four-state``
     - pass
   * - ``make flat-timing`` (``func``)
     - slow: setup -0.192 ns, hold -0.048 ns (``g_lane[1].u_deq_edge.taken``), clk_core
       insertion 3.483 to 5.518 ns (skew 2.035 ns); fast: setup 1.851 ns, hold 0.003 ns;
       missed
   * - ``make flat-timing`` (``shift``)
     - setup met (19.547 / 21.285 ns), hold -0.048 / 0.003 ns; missed
   * - ``make targets``
     - utilization 0.607 (partition) and 0.485 (top's own area), met; dequeue latency 6,
       met; insertion difference across the levels 2.186 ns against 0.261 ns, missed (top
       2.988 to 5.852 ns, partition 1.665 to 2.804 ns)
   * - ``make stamp-ranges test-stamp-ranges``
     - proof passes; the copy whose clamp lacks the sign bit is refused

CI (``.ci/run`` on a clean clone of 166b7ed, empty HOME) passed.
