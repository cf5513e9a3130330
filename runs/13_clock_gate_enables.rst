The top's worst path before its ECO: clock-gate enables stretched by the tree
==============================================================================

Run 19's routed top read -0.959 ns on sign-off's slow-corner extraction before its ECO, where
its global-route estimate had read +0.208 ns. This record traces the worst path net by net,
finds its cause in the clock tree step, and names the flow change that follows. Every figure
comes from run 19's databases (``build/`` of that run) and sign-off's SPEF of the top's layout
before the ECO (``flow/eco/mirabelle_sch/spef/slow.spef``), read in OpenROAD at 4 threads.

The path
--------

Sign-off's worst path runs from ``u_reset_ctrl.u_flush_sync.q`` to the enable of the clock gate
of ingress FIFO entry 0 (``clk_pp``). Its last stage is a ``sg13g2_nor3_1`` driving one pin
over 1,086 um of wire, 1,006 um of it on Metal5 (``report_wire_length -detailed_route``)::

     Fanout   Cap     Slew    Delay     Time
     1    0.303    5.753    4.523    8.354 ^ u_ingress_fifo/_4433_/Y (sg13g2_nor3_1)
                   5.758    0.155    8.509 ^ u_ingress_fifo/g_entry[0].u_gate.gate/GATE (sg13g2_slgcp_1)
                           -1.030    7.550   library setup time
                                    -0.959   slack (VIOLATED)

The same endpoint on the global-route estimate of the same layout, with the platform's
per-layer RC and with the values fitted to sign-off's extraction (runs/12_rc_fit.rst):

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - Timing of the routed top before the ECO
     - Net (pF)
     - Slew (ns)
     - Gate setup (ns)
     - Slack (ns)
   * - Sign-off's extraction
     - 0.303
     - 5.753
     - 1.030
     - -0.959
   * - Global route, platform RC
     - 0.103
     - 1.993
     - 0.548
     - +2.508
   * - Global route, fitted RC
     - 0.213
     - 4.085
     - 0.816
     - +0.516

The platform gives Metal5 0.0857 fF/um, and the extraction 0.28 fF/um on this net, where
16 such enables run side by side for 1 mm. The fitted average (0.196 fF/um) is closer but
still reads the net short, and with a slew of 4 to 6 ns every error is multiplied: the
driver's delay and the gate's setup time both follow the slew. No per-layer value makes such
a net predictable. A net of 1 mm on a ``nor3_1`` should not exist.

The cause
---------

``scripts/correlation/moved_cells.tcl`` lists the cells that moved between the placed
database and the one after the tree. At the top 52 cells moved more than 200 um, all of them
``sg13g2_slgcp_1``; the 17 ingress FIFO gates moved about 1,000 um west, from x = 2,036 um
beside their enable logic to x = 1,040 to 1,183 um beside their registers::

   moved_cells: 52 cells moved more than 200.0 um, 4316 cells are new
   moved_cells: sg13g2_slgcp_1           52
      1052.3  u_ingress_fifo/g_entry\[1\].u_gate.gate  sg13g2_slgcp_1  2035.7 997.9  1036.3 1050.8
      1048.4  u_ingress_fifo/g_entry\[0\].u_gate.gate  sg13g2_slgcp_1  2036.2 994.1  1040.6 1047.1

The tree step's first legalisation moved no cell more than 60.5 um (``4_1_cts.log``), so the
moves are the tree builder's own: it puts each clock gate among the registers that it clocks.
The partition shows the same on a smaller scale: 79 heap clock gates moved 200 to 395 um.

After the tree, the placement estimate reads 20 pins of the 16 ingress FIFO enables at 3.26
to 3.60 ns of slew against the limit of 2.51 ns. The flow's tree step repairs setup and hold
only, so nothing repaired them until global routing, where the platform's Metal5 value put
them under the limit. On run 19's database after the tree, ``repair_design`` with the flow's
margins buffers all 16 (16 buffers, 15 resizes) and leaves the worst slack at +0.214 ns. In
the partition it buffers 10 nets within the margins.

The change
----------

Commit 5ded4ed makes two changes, both justified above:

* ``flow/tcl/cts_repair.tcl`` runs the flow's ``repair_design`` after the tree, ahead of its
  setup and hold repair, at both levels;
* every stage reads the fitted per-layer RC (``scripts/correlation/fitted_rc.tcl``) in place
  of the platform's ``setRC.tcl``: ``flow/kit/make_kit.sh`` puts it into the run-time kit, which
  every OpenROAD-flow-scripts stage and every project script reads.

Result
------

Run 21 (``runs/14_run21.rst``) was built with both changes from an empty folder. After the
tree, ``repair_design`` found 16 slew violations at the top and buffered 12 nets. The top's
sign-off before its ECO read +0.235 ns against +0.216 ns at global route, and the partition's
+0.080 ns against +0.240 ns.
