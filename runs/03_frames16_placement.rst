Run 4: placement at FRAMES 16
=============================

Run 4 placed both levels at FRAMES 16 on the RTL of 7443cfe with the flow of 37171fc. The
partition outline derived at 52% is 2,159.52 x 899.64 um and the top die 4,399.04 x
2,199.28 um. The layouts are in ``runs/sch_port_place.png`` and
``runs/mirabelle_sch_place.png``.

::

   [INFO FLW-0906] cells 789055 um2 with scan, macros 287339 um2, keep-outs 136042 um2: outline 2159.52 x 899.64 um at 0.52
   slow setup_wns -3.107 setup_tns -343.830 hold_wns -0.468
   fast setup_wns 0.933 setup_tns 0.000 hold_wns -0.191
   cells 49429 cell_area_um2 859449 macro_area_um2 287339 core_area_um2 1922183 utilization 0.526

These are the partition's lines in ``3_place_summary.rpt``. For the top, the summary is
taken in the flow's mode, in which ``scan_en`` and ``scan_mode`` are free:

::

   slow setup_wns -0.641 setup_tns -1.726 hold_wns -0.149
   fast setup_wns 1.905 setup_tns 0.000 hold_wns -0.049
   cells 29792 cell_area_um2 621818 macro_area_um2 8072463 core_area_um2 9391643 utilization 0.471

Its worst path there is ``u_port2/rst_core_n`` (-0.641 ns), the raw reset through the
scan-mode bypass, bounded by the 8 ns ``set_max_delay``. That path does not exist in a
signed-off mode. ``scripts/placed_timing.sh`` in mode ``func`` gives:

::

   timing func slow setup_wns -3.107 setup_tns -343.825 hold_wns -0.468
   timing func fast setup_wns 0.933 setup_tns 0.000 hold_wns -0.191

for the partition, and for the top:

::

   timing func slow setup_wns -0.239 setup_tns -0.844 hold_wns -0.149
   timing func fast setup_wns 1.905 setup_tns 0.000 hold_wns -0.049

Cause and fix
-------------

The partition's worst path starts at a level select of the heap, which drives about 110
loads through buffers, and ends in the level-5 write-back register after a compare and
select chain about 20 cells deep:

::

   heap/value[31].data[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.02   11.13   -3.11 (VIOLATED)
        0.307 ^ heap/stage_select[56]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        2.555 ^ heap/fanout10427/X (sg13g2_buf_2)
       11.130 ^ heap/value[31].data[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)

This is RTL work in the heap and stays open. The second group is the recovery of the free
map from ``rst_core_n``, which enters at 3.478 ns (40% of the period) and crosses the
partition through a chain of ``buf_1``:

::

   free_map.bank0/available[220]$_DFF_PN1_/RESET_B (sg13g2_sdfrbpq_1)    8.09    8.83   -0.75 (VIOLATED)

Commit 20c4d76 answers it with a reset synchronizer inside the partition, so the reset
tree starts at a local flop. Run 4 does not include that change.

The top's functional worst path is the flow-table read into its register by the pins:

::

   u_flow_table.word0[12]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.08    8.32   -0.24 (VIOLATED)

The macro's clock to output is 7.0 ns at the slow corner, and five repeaters carry the bit
to the register.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run 3 (FRAMES 32)
     - Run 4 (FRAMES 16)
   * - partition WNS / TNS (func)
     - -3.019 / -385.952 ns
     - -3.107 / -343.8 ns
   * - partition hold (ideal clocks)
     - -0.481 / -0.199 ns
     - -0.468 / -0.191 ns
   * - partition placed cells, utilization
     - 51,979, 0.527
     - 49,429, 0.526
   * - top WNS / TNS
     - -0.371 / -8.588 ns (flow mode)
     - -0.239 / -0.844 ns (func), -0.641 / -1.726 ns (flow mode)
   * - scan chains, partition
     - 4,150 + 4,149
     - 3,981 + 3,980
   * - scan chains, top
     - 2,557 + 2,557 + 1,438
     - 2,557 + 2,557 + 1,438

``flow/check_level.sh`` was clean in modes flow, func and shift on both levels, and
``scripts/check_floorplan.tcl`` passed on both (0 cells in keep-outs, every macro locked,
inside the core, not overlapping, pins towards the logic, every scan flop in a chain).

Not checked
-----------

* Setup fails at both levels, and hold is negative with ideal clocks, since no hold repair
  runs before the clock tree.
* The global placer never reached its routability target (RUDY about 1.24 in the
  partition and 1.15 at the top). No global route was run, so overflow and DRC are not
  measured.
* The top reports PDN-0110, one missing TopMetal1 to TopMetal2 via at a partition corner
  in the channel.
* The top's timing uses the partition's placed views, so it is an estimate.
* No clock tree, routing, IR drop or sign-off run.
