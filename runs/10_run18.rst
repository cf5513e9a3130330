Run 18: a trim round on sign-off's extraction, and the partitions' clock pins set by their insertion
====================================================================================================

Run 18 builds both levels from synthesis on a new machine, every stage at 8 threads, with the
RTL and bench of run 17 (the bench's workload phases became tasks in 7e08c7d, with the same
output). The partition's flow up to its ECO repeats run 17 exactly, figure for figure. Two
changes follow it at both levels:

* a trim stage after the ECO (``flow/tcl/trim.tcl``), which times the ECO's routed result on
  sign-off's own extraction, repairs setup, hold and electrical pins there, and gives a
  register that still misses its own later clock (useful skew) while the paths that it
  launches and its hold keep their margin;
* the top's ``clk_core`` pins of the four partitions are set by the partition's own register
  insertion, which the partition's views now carry (``sch_port_insertion.txt``), so that the
  middles of both levels' register arrivals agree (``flow/tcl/partition_clock_pins.tcl``).

Correlation of the flow's timing with sign-off's
------------------------------------------------

``scripts/correlation/compare.tcl`` times sign-off's worst setup endpoints of the routed
partition (``frames16/6_final.odb``, before the ECO) on sign-off's slow extraction, then on
the flow's placement estimate and on a fresh global route of the same layout:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Worst path ``store.push_waited`` (ns)
     - sign-off extraction
     - placement estimate
     - global-route estimate
   * - slack
     - -1.661
     - -1.669
     - -1.116
   * - launch clock at the start register
     - 2.684
     -
     - 2.928
   * - data arrival
     - 11.923
     -
     - 11.568
   * - required time
     - 10.263
     -
     - 10.452

The placement estimate, which uses one signal RC for every layer, agrees with the extraction
within 8 ps. The global-route estimate is 0.55 ns optimistic: it reads the data path 0.60 ns
short (8.64 against 9.24 ns from clock to data) and both clocks 0.19 to 0.24 ns late. It
takes each layer's RC from the platform's ``setRC.tcl``, whose values came from a fit on
other designs: Metal5 has half the capacitance per micron of Metal2 to Metal4, Metal4 and
Metal5 a quarter of Metal2's resistance, and TopMetal1 no entry. Long nets, which global
routing puts on those layers, are therefore timed light. The flow's repair after global
routing works on these estimates, which is why the routed partition reached the ECO at
-1.661 ns while global routing read -1.116 ns. A per-layer RC fitted to sign-off's extraction
is not made in this run; the finding stays open.

The ECO's own estimates were checked in the same way:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition
     - flow's estimate
     - sign-off
     - difference
   * - ECO session before its repair (sign-off's extraction read back)
     - -1.661
     - -1.661
     - 0
   * - after the ECO (its rerouted nets not extracted)
     - -0.602
     - -0.133
     - +0.47
   * - trim session before its repair (extraction of the ECO result)
     - -0.133
     - -0.133
     - 0
   * - trim without useful skew (first trial)
     - -0.049
     - -0.056
     - -0.007

An ECO session that reads sign-off's extraction agrees with sign-off exactly. Once it edits
the netlist, the rerouted nets carry no extraction and its estimate is off by up to half a
nanosecond, while a round on the ECO's extracted result is off by 7 ps. The trim stage is
that round. The specification's margin for the trim's estimate against sign-off is its
setup margin, 0.05 ns.

Placement by region (trial)
---------------------------

Fences by unit for global placement (``flow/tcl/mirabelle_sch_regions.tcl``), removed again
before repair and legalisation, were tried on the partition's placed views without timing
repair. At a density of 0.60 inside each fence, stamping and the flow table's logic needed
the strip under the flow table from 120 to 2,056 um, the ingress FIFO's entries and
admission the full spine from 2,056 to 2,656 um, and the west dispatch FIFOs were pushed to
2,656 to 3,136 um, 430 um east of their partitions' ports. Placement diverged at its first
step::

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The west units hold 11,810 of the top's cells and most of its area, and the strip under the
flow table is 142 um high, so a compact ingress FIFO and a stamping block by the table's
pins cannot both sit west of the partitions' ports. The fences stay off (``TOP_FENCES = 0``),
and the placement report now gives the spine's density by section and each unit's span:

::

   section  x_from_um  x_to_um  row_area_um2  cell_area_um2  density
         0         20      578         61708          39530    0.641
         1        578     1136         54846          37776    0.689
         2       1136     1694        112164          72095    0.643
         3       1694     2252        184342         112629    0.611
         4       2252     2810        184342         119128    0.646
         5       2810     3369        183524          94461    0.515
         6       3369     3927        183524         103283    0.563
         7       3927     4485        183524          76898    0.419

The ingress FIFO spans 22 to 2,200 um and stamping 708 to 3,045 um.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Setup (ns)
     - Hold (ns)
   * - placement, slow / fast (flow)
     - -1.417 / 2.658
     - -0.360 / -0.146
   * - global route (flow)
     - -1.116
     - 0.046
   * - sign-off extraction before the ECO
     - -1.661
     - -0.111
   * - sign-off of the ECO result
     - -0.133 (4 endpoints)
     - 0.003
   * - trim estimate (3 clock buffers on ``heap/stage_left[131]`` and ``[132]``)
     - +0.034
     - 0.051

Whole sign-off of the partition on its trim result (``make signoff-sch_port JOBS=8``)::

   PASS  slack        42 of 42 items passed, 146 s
   PASS  drc (with the kit's extra rules), lvs 11 of 11, gatesim 24 of 24, electrical 19 of 19
   figures: setup_slack_ns=0.008965 hold_slack_ns=0.049274 cell_area_um2=1.05635e+06
   SIGNOFF PASS sch_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The trim's estimate (+0.034 ns) was 25 ps above sign-off's (+0.009 ns), inside its margin.
``signoff run signoff/sch_port.toml --release`` ended in ``SIGNOFF PASS sch_port: 30 passed;
not applicable: frozen, rebuilt, levels, faults`` on commit 80c634d and again on 175d055,
the release commit, where ``signoff run signoff/mirabelle_sch.toml --release`` ended in
``SIGNOFF PASS mirabelle_sch: 31 passed; not applicable: frozen, rebuilt, faults``.

Top level
---------

The partitions' clock pins: the stock tree put them on its macro tree at 3.03 to 3.30 ns,
so the partitions' register middles (pin plus 2.103 ns) came 0.11 to 0.37 ns before the top
registers' middle of 5.511 ns. The tree script delays each pin by one or two ``buf_4``::

   [INFO FLW-0954] top registers middle 5.511 ns, partition middle 2.103 ns from its pin: pins wanted at 3.408 ns
   [INFO FLW-0958] u_port1 clk_core from 3.039 ns to 3.390 ns by 2 buffers
   [INFO FLW-0956] u_port1 clk_core at 3.392 ns, partition middle at 5.495 ns against the top's 5.456 ns

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Stage
     - Setup (ns)
     - Hold (ns)
   * - placement, slow / fast (flow)
     - -0.050 / 1.722
     - -0.155 / -0.076
   * - after the tree and repair (508 hold buffers, flow)
     - -0.269
     - 0.037
   * - global route (0 overflow, flow)
     - -0.024
     - 0.036
   * - sign-off extraction before the ECO (24 slew, 33 capacitance, 2 fanout pins over)
     - -1.275
     - -0.130
   * - ECO estimate (144 + 40 nets over a limit and 83 slow nets buffered)
     - -0.057
     - 0.080
   * - sign-off of the ECO result (2 capacitance pins over)
     - -0.003 (1 endpoint)
     - 0.026
   * - trim, hold margin 0.08 ns (trial): estimate / sign-off
     - +0.004 / -0.194 (6 endpoints)
     - 0.080
   * - trim, no hold margin, library limits (trial): sign-off
     - +0.036
     - 0.025 (2 slew pins at 2.509 and 2.508 ns against 2.507)
   * - ``trim_top``, slew limit 3% inside the library's: estimate / sign-off
     - +0.045 / +0.036
     - 0.025, no electrical pin over

Global routing read the top 1.25 ns better than sign-off's extraction, as it read the
partition 0.55 ns better (section above). The trim with the ECO's hold margin of 0.08 ns put
two ``dlygate4sd3_1`` (0.66 and 0.71 ns) on ``deq_ready[0]``, whose hold sign-off had met at
0.026 ns, and its estimate did not see the setup they cost; the top's trim now repairs only
real hold misses. The slew pins of the second trial belong to a ``nor4_1`` driving a dispatch
clock gate's enable, which the ECO had left just under the limit; a trial with a capacitance
limit 3% inside as well buffered 281 nets, since a design-wide limit also binds the large
buffers, and was stopped.

Whole sign-off of the top on its ``trim_top`` result (``make signoff-mirabelle_sch JOBS=9``,
after the partition's run had passed)::

   figures: setup_slack_ns=0.035757 hold_slack_ns=0.025449 cell_area_um2=7.8147e+05 power_mw=250.69
   SIGNOFF PASS mirabelle_sch: 30 passed; not applicable: frozen, rebuilt, faults, record

``levels`` passes on the partition's PASS, and the top's ``drc`` ran without the kit's extra
rules (``[decks] extra_rules = false``), as in run 17.

Project scripts
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Result (run 18)
   * - ``make scan-shift``
     - pass: ``sch_port`` 2 chains of 4,340 flops, ``mirabelle_sch`` 11 chains
   * - ``make four-state``
     - pass
   * - ``make flat-timing``
     - pass. ``func`` slow: setup +0.023 ns, hold 0.066 ns, ``clk_core`` insertion 3.861 to
       5.542 ns; fast: setup 1.768 ns, hold 0.025 ns, insertion 1.697 to 2.360 ns. ``shift``
       met at both corners. Both levels' netlists are now sign-off's own, with the antenna
       diodes that its SPEF connects.
   * - ``make targets``
     - pass: utilization 0.607 (partition) and 0.485 (top's own area), cross-level
       insertion difference 0.044 ns against 0.261 ns on sign-off's extraction. The same
       script on the placement estimate, as it measured before, read 0.356 ns: the
       estimate put the partition's registers 2.37 to 2.80 ns from its pin, the extraction
       2.18 to 2.63 ns, and the pins 3.41 ns against 2.90 ns. The script now reads
       sign-off's extraction whenever sign-off read the same database.
   * - placed setup target
     - missed in the partition, -1.417 ns against -0.43 ns (the flow's placement report);
       the top's -0.050 ns is met
   * - sustained run (``runs/09_sustained.rst``)
     - pass on the RTL and on both levels' final netlists

No single ``make signoff`` ran end to end in this run. The stages ran by their flow targets,
the sign-offs by ``make signoff-LEVEL``, and the scripts by their own targets, while the trim
was developed. Two top runs were stopped and started again: once on placed partition views
that a trim change was about to replace, and once because a comment in the top's
``config.mk`` had changed under a running stage, which would have left a stamp that no
longer matched its inputs.
