Run 19: timing-driven placement and no rebuffer chains, built from an empty folder
=================================================================================

Run 19 builds both levels from an empty build folder with ``make signoff`` at 8 threads
(``JOBS=8 NUM_CORES=8``), in a clean clone of the repository, with the RTL and bench of run 18.
Two flow changes come first (commit c9cd3e6):

* global placement is timing-driven at both levels (``GPL_TIMING_DRIVEN = 1``);
* after each setup repair, at placement and after the clock tree, the chains of single-load
  rebuffers that the repair strung are removed and a second pass sizes and swaps without
  buffering (``flow/tcl/rebuffer_chains.tcl``, shared with the ECO).

The partition's trim then needed two more changes (commits c510f6d to 8bd2b6e), described
below. ``make signoff`` ran five times in the same build folder, each time redoing only the
stages whose inputs had changed: on c9cd3e6, stopped once the partition's trim had failed
sign-off's timing checks; on c510f6d, where the trim stopped on a Tcl error; on d3c8fb1,
stopped once the trim's result had missed hold; and twice on 8bd2b6e, the second time to the
end (section "Not done").

Rebuffer chains and placement
-----------------------------

Run 18's partition read -1.417 ns at placement. The worst path ran from
``free_map.bank0/queue_count[1]`` to ``store.push_waited`` through 52 ``sg13g2_buf_1`` in
series (4.3 ns)::

     1    0.002    0.029    0.093    4.886 v rebuffer13895/X (sg13g2_buf_1)
     1    0.002    0.029    0.093    4.979 v rebuffer13882/X (sg13g2_buf_1)
     ...
     1    0.003    0.033    0.097    8.703 v rebuffer13842/X (sg13g2_buf_1)
     1    0.006    0.128    0.112    8.815 ^ _1514_/Y (sg13g2_nor2b_1)

Each buffer took the register's load off ``_0907_/Y``, a net that a worse path shared, until
the register was the worst endpoint itself. Without the chain the path has 3.5 ns to spare.
The chain survived the clock tree and routing, and the ECO removed 168 such rebuffers before
it could repair the real paths. Run 18 had attributed the placed miss to the heap macros'
early clock, which the path does not involve.

On run 18's netlist a second repair with buffering strung 8 chains (90 buffers) again and
read -1.741 ns. Without buffering it read -0.634 ns. Timing-driven global placement then
took the placed slack to +0.314 ns, and the repair strung no chain at all. The top gained in
the same way:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slow-corner setup (ns), flow's estimate
     - run 18
     - run 19
   * - partition, placement
     - -1.417
     - +0.314
   * - partition, after the clock tree (hold buffers)
     - -1.590 (505)
     - +0.259 (662)
   * - partition, global route
     - -1.116
     - +0.248
   * - partition, routed, sign-off's extraction before the ECO
     - -1.661
     - +0.207
   * - top, placement
     - -0.050
     - +0.532
   * - top, after the clock tree
     - -0.269
     - +0.308
   * - top, global route
     - -0.024
     - +0.208

The partition's global route has no overflow (32.6% of the Metal2 to Metal5 resources used,
against 34.4% in run 18), and its estimate now agrees with sign-off's extraction of the
routed layout within 41 ps. The partition's ECO had no chain to remove and no setup to
repair. It put 70 delay buffers ahead of clock gates, against 3 in run 18.

The partition's trim
--------------------

Sign-off of the ECO's result read setup +0.207 ns and hold -0.016 ns, with two electrical
misses:

::

   clkbuf_leaf_13_clk_core/X                 8      9        (VIOLATED)
   heap/level7/macro/A_DOUT[35]           64.000000   64.189415   -0.189417 (VIOLATED)

The leaf net ``clknet_leaf_13_clk_core`` carries both heap SRAMs' early clock pins
(``flow/tcl/early_macro_clock.tcl``), four antenna diodes, a dummy load and the two delay
buffers that the ECO had added ahead of clock gates. The trim's electrical pass split it in
load order behind a ``sg13g2_buf_8``, which delayed level 7's clock, and hold into the SRAM's
inputs missed by 0.017 ns at the fast corner. Buffering only the registers behind it missed
hold by 0.077 ns at the slow corner (25 endpoints in ``heap/value``), while the trim's own
estimate read +0.051 ns, because the new nets carried no extraction. The trim now gives one
sink of such a net to the nearby leaf net whose sinks' clock arrives closest to its own
(``heap/gate_delay23254`` moved to ``clknet_leaf_8_clk_core``, 0.063 ns apart), and lets
its hold repair follow.

``report_check_types -violators`` in the trim's session did not list the SRAM output, although
the session read its net at 64.19 fF. The trim now buffers every SRAM output net above 98% of
the 64 fF limit at its pin (one in this run).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition at sign-off's timing checks
     - setup (ns)
     - hold (ns)
     - electrical
   * - ECO result
     - +0.207
     - -0.016
     - 2 misses
   * - trim, clock net split in load order
     - +0.207
     - -0.017
     - 1 miss
   * - trim, registers behind a buffer
     - +0.207
     - -0.077
     - pass
   * - trim, one sink moved (this run)
     - +0.188
     - +0.038
     - pass

Top level
---------

Sign-off's extraction of the routed top read -0.959 ns before the ECO, against +0.208 ns at
global routing (run 18: -1.275 and -0.024 ns), with 131 nets over an electrical limit. The
ECO buffered them and 28 slow nets, and its result read -0.019 ns at one endpoint
(``deq_ready[0]`` into ``g_lane[0].u_deq_edge.count[0]``) with one slew and four capacitance
pins over. The trim repaired both, with no useful skew and no SRAM output to buffer:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Top, slow corner
     - Setup (ns)
     - Hold (ns)
   * - sign-off before the ECO
     - -0.959
     - -0.307
   * - ECO estimate
     - +0.038
     - 0.080
   * - sign-off of the ECO result
     - -0.019
     - 0.031
   * - ``trim_top`` estimate / whole sign-off
     - +0.088 / +0.118
     - 0.031 / 0.031

The partition's clock pins and the top's registers agree within 0.091 ns in their middles
(``make targets``), and flat timing puts ``clk_core`` insertion at 3.583 to 5.417 ns over both
levels' registers at the slow corner.


Sign-off
--------

The last ``make signoff`` ended in ``make signoff: every step passed`` (exit status 0). Both
sign-offs ran whole with ``--record`` (``runs/signoff.csv``)::

   sch_port:      setup_slack_ns=0.18827 hold_slack_ns=0.038225 cell_area_um2=1.0444e+06 power_mw=49.336
   SIGNOFF PASS sch_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   mirabelle_sch: setup_slack_ns=0.11753 hold_slack_ns=0.030808 cell_area_um2=7.5367e+05 power_mw=246.48
   SIGNOFF PASS mirabelle_sch: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's DRC ran the kit's extra rules (862 rules, 0 markers, 54 minutes), the top's
without them (590 rules), as in run 18. ``lock`` passed at both levels, and ``levels`` passed
on the partition's PASS.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Project script
     - Result (run 19)
   * - ``make scan-shift``
     - pass: ``sch_port`` 2 chains of 4,340 flops, ``mirabelle_sch`` 11 chains
   * - ``make four-state``
     - pass
   * - ``make flat-timing``
     - pass: ``func`` slow setup +0.166 ns, hold 0.083 ns; fast setup +1.702 ns, hold
       0.031 ns; ``shift`` met at both corners; no net unannotated
   * - ``make targets``
     - pass: utilization 0.600 (partition) and 0.468 (top's own area), cross-level
       insertion difference 0.091 ns against 0.261 ns, on sign-off's extraction
   * - placed setup target (-0.43 ns)
     - met: partition +0.314 ns, top +0.532 ns (the flow's placement reports)
   * - sustained run
     - pass on the RTL and on both levels' final netlists (ingress 1.000, heap operations
       0.500, drain 0.500, dequeue latency 6, two ring turns)
   * - hand-off and withdrawn shape
     - pass: 20 views, the stand-alone SDCs agree with the project's within 0.000 ps (41,106
       figures of the partition and 33,228 of the top in each mode); 87 netlist, 34 LEF and
       101 Liberty files read, none names the withdrawn shape


Not done
--------

On 8bd2b6e, the partition's sign-off stage was started by its own target
(``make signoff-sch_port``) while the top was built, to save time. ``make signoff`` reached
that stage before the run had ended, and its own run on the same folder ended in SIGNOFF
ERROR, so it was stopped and started again once the partition's run had passed. That run
found every stage up to date up to the top's sign-off. The partition's sign-off log lost its
first lines when the second run truncated it. Its report and ``runs/signoff.csv`` row are
complete.

The per-layer RC fit of ``runs/12_rc_fit.rst`` is not used, so the top's global-route
estimate stays 1.17 ns optimistic. The top's clock tree is still the stock builder's, and the
top is placed without regions. The early macro clock pins can still push a leaf net over the
fanout limit, which the trim mends after the fact. The stricter antenna deck and the top's
extra DRC rules were not run.

