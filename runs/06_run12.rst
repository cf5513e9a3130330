Run 12: both levels rebuilt after the random-start fix
=======================================================

Run 12 is ``make signoff`` from synthesis on commit 6804d4e, with the ECO script of 0699224
and the top's placement and legalisation settings of 2964138 and 25119be. The partition was
rebuilt from the RTL change 7d00d8a and reached a whole sign-off. The top stopped in global
routing, which did not converge, and had no ECO and no sign-off of its own in this run. Runs
13 to 15 changed the top's placement, tree and pin settings, and run 15 reached GDS.

Changes that went in
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Change
     - Report line that asked for it
     - Result in run 12
   * - Clock gates of the frame ring's list counts and of the event counters open while the
       partition's reset is asserted (``rtl/sch_port_ring.v``, ``rtl/sch_port_cfg.v``)
     - top ``gatesim``, run 11: ``fails from seed3: port 1 returned unknown descriptor``
     - partition ``gatesim`` 24 of 24; the top's gate simulation was not run
   * - The heap's two 64x64 macros clocked from the tree net ahead of the delay buffers that
       balance them against the registers (``flow/tcl/early_macro_clock.tcl``)
     - partition ``slack``, run 11: ``-0.7387 ns, heap/level6/macro/A_DOUT[4] to
       heap/stage_right[132]``
     - 2 clock pins moved, 7 delay buffers removed; no macro read path among the failing
       endpoints of sign-off
   * - Row pieces inside a macro keep-out trimmed (``flow/tcl/cut_rows.tcl``)
     - top ``routing`` and ``lvs``, run 11: shorts and 1,593 wires at u_port0's inner Metal1
     - 19 pieces trimmed at the top, 0 at the partition; not measured on a routed top
   * - The top maps no ``sg13g2_buf_1`` or ``sg13g2_inv_1``
     - top ``slack``, run 11: ``inv_1`` driving 306 fF at 1.9 ns of slew in the ingress FIFO
     - the FIFO's read path still misses by 2.35 ns after the tree
   * - ECO: buffers behind a macro output go at its pin, and legalisation may move new
       cells up to 2,000 um across and 200 um vertically
     - top ECO on run 11: ``DPL-0036``, 44 new buffers unplaced
     - tried on run 11's top only (below)

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage (flow's figures, both corners in one session)
     - Setup (ns)
     - Hold (ns)
   * - placement, slow / fast
     - -1.465 (TNS -8.49) / 2.644
     - -0.386 / -0.154 (ideal clocks)
   * - after the tree and repair (485 hold buffers)
     - -1.443 (TNS -8.80)
     - 0.046
   * - global route (0 overflow, 48 diodes)
     - -0.846 (TNS -1.46)
     - 0.032
   * - detailed route
     - 0 violations
     -
   * - sign-off extraction before the ECO
     - -1.087 (TNS -10.35)
     - -0.062
   * - ECO estimate (70 chained rebuffers out, 144 nets buffered, 61 hold buffers)
     - -0.395
     - -0.062

The worst path before the ECO ran from ``free_map.bank0/queue_count[1]`` to
``store.push_waited`` through a chain of about fifty single-load ``rebuffer`` cells of
0.1 ns each, which timing repair had strung along it at placement. Whole sign-off on the ECO
result (``make signoff-sch_port``):

::

   FAIL  slack  fail setup/func/slow_1p08V_125C: -0.31296 ns (at least 0),
         drain.walk_left[0]$_DFFE_PN0P_/Q to drain.walk_left[9]$_DFFE_PN0P_/D;
         3 of 17997 endpoints miss, by 0.398 ns in all
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing       6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir            2 of 2 items passed
   PASS  mutants       2 of 2 items passed
   PASS  coverage      3 of 3 items passed

::

   OPEN  rtl          5 of 6 items passed
         fail registers: 37 of 8849 registers' next states differ from the RTL: drain.claims[0] ...
   PASS  drc          3 of 3 items passed, 3778 s
   SIGNOFF OPEN sch_port (not signed off): 26 passed; open: rtl, slack

Hold is met at every corner in both modes (0.011 ns at the fast corner). The heap's macro
reads, the worst paths of runs 7 to 11, are no longer among the failing endpoints. The
figures of this run are in ``runs/signoff.csv`` (55,107 placed cells, 1,053,125 um2 of cells,
49.5 mW). Scan shift passes through both chains of 4,346 flops (``scripts/scan_shift/run
sch_port``), and the four-state simulation passes on RTL eb57f4e. The layout picture was
``runs/sch_port_route.png``, which now shows run 16.

The remaining path is 40 gates long. It runs from the drain's walk counter through the
enqueue classification into the frame ring's list select and back, and in it a ``nand3_1``
drives 62 fF in 0.76 ns.

The ``rtl`` check of run 11 listed 37 registers, all of which read ``ring.beyond_limit``.
Synthesis merged that register's bits 7 to 4 into ``ring.late_limit[3:0]``, since
``-(15 << s)`` and ``16 << s`` agree in those bits for every frame shift, and the final
netlist then has no register of that name. An equivalence proof in Yosys of
``sch_port_enq``, ``sch_port_ring`` and ``sch_port_drain`` between ``read_verilog`` and
``read_slang`` found no difference between the two readers. The register can go: ``beyond``
then compares the frame offset, which is already computed, with N. That change is not in
this run.

Top level
---------

Global placement on run 12's input diverged at the largest step of 1.02 that had served in
run 11:

::

        890 |   0.2597 |  1.867165e+06 |   -0.12% |  1.33e-08 |
        990 |   0.6087 |  1.002423e+07 | +126.43% |  3.00e-08 |
       4990 |   0.9324 |  7.748114e+07 |   -0.01% |  2.33e+00 |

Repair then buffered more than 11,000 nets, and the run was stopped. The same command on the
same database at 8 threads gave exactly these figures again, and with a largest step of 1.01
it converged (overflow 0.0997 after 1,924 iterations, HPWL 1.90e6). At 1.01 the top placed at
-0.016 ns setup (slow corner, flow's figure) with 4,096 buffers from repair.

Legalisation after the tree's repair then failed (``DPL-0036``, ingress FIFO flops and a clock
buffer), and with a wider limit the tree's stage ended at -2.351 ns (TNS -27.8 ns). The worst
path is the ingress FIFO's read multiplexer again, with x1 gates of the multiplexer driving 50
to 64 fF at 0.8 to 0.95 ns each. Global routing did not converge. It repeated its 30 extra
iterations, and each time took a non-default rule off one of the FIFO's gated clock nets
(nine nets by the time the run was stopped).

The cause is the strip of rows under the flow table (x 20 to 1,430 um, y 989 to 1,087 um),
between the upper keep-out of u_port2 and the keep-out of the flow table's pin edge. Cell
area per 200 x 50 um window after the tree:

::

   y 1048 um:  48  67  65  67  66  67  67  91  97  93  89 ...
   y  998 um:  62  96  96  96  96  95  96  96  97  96  73 ...

(percent of the window, windows from x = 0 eastwards). Global placement stops at 10%
overflow, and in run 12 that overflow sits in this strip, at 96% where the target density is
60%. The ingress FIFO (5,900 cells) lies from x 22 to 2,268 um and y 986 to 1,209 um.

A global route of this database with ``-allow_congestion`` ended with a total overflow of
7,065 (Metal3 3,296, Metal5 3,318, Metal2 220), most of it at x 250 to 750 um, from y 800 to
1,350 um, that is over the upper edge of u_port2, the strip and the flow table.

Run 13, top
-----------

Run 13 placed the top again with placement stopping at 5% overflow (commit 8b6fc9c) on the
same partition views. Global placement converged in 2,168 iterations (HPWL 1.95e6), and right
after it the strip held 62% of its area in cells. The top placed at -0.033 ns setup (flow's
figure, slow corner), and after the tree it reached -2.041 ns (TNS -23.9 ns) and 0.039 ns of
hold, again on the ingress FIFO's read multiplexer, with no legalisation failure.

After the tree the strip was at 96% again. The tree and repair add 3,455 ``sg13g2_buf_16``
cells (156,719 um2, against 590,636 um2 of cells at placement): 760 in the trees of the
ingress FIFO's 16 gated word clocks, 852 in those of the dispatch lanes' and 128 in the
dequeue edges' gated clocks, 639 wire repeaters and 198 delay buffers. Global routing again repeated its extra iterations and
took the non-default rule off clock nets, and the run was stopped in global routing. The
picture after the tree is ``runs/mirabelle_sch_cts.png``.

Runs 14 and 15, top
-------------------

Both runs started from run 13's synthesis, with the flow's stages called one by one, so
their stage records were not kept. Run 14 took run 13's placement and built the trees from
``sg13g2_buf_8`` alone. Run 15 also placed the west pins below the flow table's keep-out (up
to 1,087.2 um in place of 1,117.2 um) and was placed again (2,194 iterations, -0.037 ns).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Flow's figures
     - Run 13 (buf_16 trees)
     - Run 14 (buf_8 trees)
     - Run 15 (buf_8, pins lowered)
   * - after the tree, setup (TNS) / hold
     - -2.041 (-23.9) / 0.039
     - -0.763 (-15.7) / 0.046
     - -0.737 (-13.8) / 0.026
   * - cells after the tree (um2)
     - 813,604
     - 753,373
     - not measured
   * - hold buffers after the tree
     - not recorded
     - 1,836
     - 1,655
   * - global route overflow
     - not converged, stopped
     - 17 (GRT-0116)
     - 0
   * - after global route, setup (TNS) / hold
     - not reached
     - not reached
     - -0.081 (-0.081) / -0.011

Run 14's 17 overflows lay at x 0 to 80 um and y 1,116 to 1,152 um, between the highest west
pins and the flow table's lower west corner. Both settings are in the flow since 9978bf5.

Run 15 then routed with 0 violations and was finished to GDS. ``signoff run
signoff/mirabelle_sch.toml -D eco=`` on it, before any ECO, at 14 jobs:

::

   PASS  gatesim, routing, lvs, rtl, crossings, equiv, structure, grid, antenna, ir, power,
         placement, macros, bench, coverage, mutants, clocks, sdc, constrained, exceptions,
         corners
   OPEN  slack  fail setup/func/slow_1p08V_125C: -1.2513 ns, u_ingress_fifo/read_pointer[1]$_DFFE_PN0P_/Q
                to u_ingress_fifo/head_data[12]$_DFF_P_/D; 29 of 13908 endpoints miss
                fail hold/func/fast_1p32V_m40C: -0.080745 ns, g_lane[2].u_dispatch.g_entry[0].word[26]$_DFF_P_/Q
                to g_lane[2].u_dispatch.send_entry[26]$_DFF_P_/D; 63 of 13881 endpoints miss
   OPEN  electrical  slew 29, capacitance 34, fanout 2 pins over at the slow corner

``gatesim`` passes 24 of 24 runs from every start, with the partition's RTL of eb57f4e, so
the row for it goes, and so do the rows for the shorts and the LVS faults at u_port0's
edge. The run had begun with those rows in place, so it lists each of the three as a row to
remove. ``drc`` had not finished when the session closed. Flat timing on this
top and run 12's partition (``scripts/flat_timing/run``, sign-off's parasitics of both):

::

   flat func slow setup_wns -1.251 setup_tns -11.458 hold_wns -0.114 ... verdict missed
   flat func fast setup_wns 1.820 setup_tns 0.000 hold_wns -0.100 ... verdict missed
   flat func slow clk_core insertion 3.462 to 5.432 skew 1.970

Scan shift passes through the top's 11 chains (``scripts/scan_shift/run mirabelle_sch``).
The targets script on the same databases: utilization 0.478 at the top and 0.605 in the
partition (met), insertion difference across the levels 2.103 ns (missed). The routed top
was ``runs/mirabelle_sch_route.png``, which now shows run 16.

Not run on the tops of runs 12 to 15: the top's ECO. Runs 12 to 14 have no detailed route.

Top ECO on run 11
-----------------

The ECO script of 0699224 ran on run 11's routed top with sign-off's parasitics of that
layout, at 6 threads. It removed 123 chained rebuffers, buffered 207 nets over an electrical
limit and 213 slow nets, and its estimate went from -3.331 ns to -1.441 ns (TNS -180.6 to
-29.2 ns, hold -0.035 ns). With the stock legalisation limit, 44 of its buffers could not be
placed in the strip under the flow table. With the wider limit they were, up to 635 um from
their drivers. Incremental detailed routing took 45 minutes to reach 4 violations, after 112
violations stayed for many iterations. The first antenna round then rerouted from 3,654
violations down to 37, and the run was stopped there.
