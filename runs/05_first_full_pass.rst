Runs 7 to 10: the partition through sign-off, and the top on the new outline
==============================================================================

Run 7 rebuilt the partition from an empty build folder on the flow of commit 382ddbb. It
repeated run 6 exactly at 8 threads (after the tree -0.068 / 0.045 ns, 67 repair and 693 hold
buffers), and detailed routing again ended with 0 violations, here in 22 minutes.

Run 7, sign-off
---------------

``signoff run signoff/sch_port.toml --only timing`` on the routed database, before any ECO:

::

   fail setup/func/slow_1p08V_125C: -0.63123 ns, heap/level7/macro/A_DOUT[15] to heap/wb6_value[15]$_DFF_P_/D; 112 of 17997 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.087447 ns, enq/stage_data[37]$_DFF_P_/Q to store.bank0/macro/A_DIN[61]; 5 of 17997 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 13 pins over; worst store.bank0/macro/A_DOUT[59] 84.13 fF (at most 64)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[1], scan_out[0], scan_out[1]

The flow had measured -0.028 ns at global route and -0.357 ns on its own extraction. Sign-off
extracts the slow corner with 12% more capacitance, and the worst paths end in weak gates
driving 90 to 110 fF after the level-7 macro's 5.48 ns clock-to-output. The scan chains are
stitched after port buffering, so three scan ports met flops directly.

A first timing ECO (``flow/eco.sh``, ``flow/tcl/eco.tcl``) on sign-off's own extraction of each
corner resized 74 cells and added 64 hold buffers. The whole sign-off on its result:

::

   SIGNOFF FAIL sch_port (not signed off): 22 passed; failed: size, rtl, antenna, drc, slack, electrical, record
   fail setup/func/slow_1p08V_125C: -0.51941 ns ... 48 of 17997 endpoints miss
   fail rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (787.94, 912.86) ...
   fail nets: 2 nets break an antenna rule: push_word[3] ..., heap/summary[74].stored[8] ...
   fail registers: 6343 of 8780 registers' next states differ from the RTL ...
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed

The NW.b1 errors lie in the 0.96 um gap between the two macros of each pair. The ``size`` row
in signoff/pending no longer has a failure under it (the limit counts cells without buffers
and ties), so it goes.

Runs 8 and 9, repair margins
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Stage
     - Run 7: setup 0, hold 0.05
     - Run 8: setup 0.3, hold 0.15
     - Run 9: setup 0.3, hold 0.05, slew and capacitance 20%
   * - placement, slow setup
     - -0.530
     - -0.393
     - -0.393
   * - after the tree, setup / hold
     - -0.068 / 0.045 (693 hold buffers)
     - -0.538 / 0.146 (4,273 hold buffers)
     - -0.032 / 0.042 (674 hold buffers)
   * - global route, setup / hold
     - -0.028 / 0.040
     - -0.167 / 0.118
     - 0.202 / 0.050
   * - routed, sign-off setup / hold
     - -0.631 / -0.087
     - stopped in detailed routing
     - -0.512 / -0.034

Placement, tree and global-route figures are the flow's (both corners in one session). The
hold margin of 0.15 ns cost 0.47 ns of setup after the tree, so run 9 kept 0.05 ns. Run 9's
placed slack is within the -0.43 ns bar of the trial netlist, at both corners and in mode
``func`` (``scripts/placed_timing.sh sch_port func``).

The placement estimate saw run 9's remaining paths at -0.05 ns, where sign-off's extraction
saw -0.51 ns, so the resizer, which buffers only on its own estimates, could not repair them.
The ECO now inserts buffers by script on sign-off's extraction: beside the driver of each net
over a slew, capacitance or fanout limit, and after each gate that takes more than 0.3 ns on a
path within 0.1 ns of failing. It then resizes and repairs hold on the same extraction. On run
9 (7 electrical nets, 46 slow nets, 57 hold buffers, 0 routing violations):

::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.024959 ns, heap/level6/macro/A_DOUT[6] to heap/stage_left[134]$_DFF_P_/D; 1 of 17997 endpoints miss

Run 10 placed each macro pair 2.88 um apart and set the kit's fanout limit of 8 in both
levels' constraints. Setup fell to -1.124 ns after the tree and -0.372 ns at global route, and
the run was stopped. Run 11 took the fanout limit out again and gave the same figures: the
placement's 807 fanout repairs (6,142 buffers in 1,034 nets) come from the Liberty limit in
runs 9 to 11 alike, so the SDC line changed nothing. The drop after the tree comes with the
2 um shift of one macro of each pair, which moves the heap and store logic beside it, and is
left to the ECO.

Run 11 routed with 0 violations and reached -1.137 ns of setup on sign-off's extraction (67
endpoints, TNS -16.86 ns). Its worst path ran through a chain of about twenty single-load
``rebuffer`` cells of 0.11 to 0.14 ns each, which timing repair had strung along a side path.
The ECO now removes such chains (161 cells) before it inserts buffers (4 nets over a limit, 176
slow nets). On run 11 with the ECO (``make signoff-sch_port``, whole run):

::

   PASS  electrical   19 of 19 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.7387 ns, heap/level6/macro/A_DOUT[4] to heap/stage_right[132]$_DFF_P_/D; 15 of 17997 endpoints miss, by 5.447 ns in all

Hold is met at every corner in both modes. The level-6 and level-7 macro reads into the
heap's stage registers remain the worst paths of every run: the macro's clock-to-output is
5.39 to 5.49 ns at the slow corner, which leaves about 2.6 ns for the compare and select.

Top level on the new outline
----------------------------

The top's outline is now derived from its own cells (``flow/tcl/mirabelle_sch_outline.tcl``):
a spine of 412.02 um and a die of 4,504.64 x 2,304.22 um. In the spine's strips between
keep-outs, global placement diverged with the stock largest step, with and without its
routability mode and at target densities of 0.60 to 0.85:

::

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0949987, HPWL increase: 28.8813%.

With a largest step of 1.02 it converged at density 0.60, 0.62 and 0.70 (overflow 0.0999 after
about 1,180 iterations). On run 9's placed views the top places at -0.362 ns setup, slow
corner, mode ``func``, within the bar, with 30,054 cells.

The top's clock tree cannot be built on a placed view. That view's clock pin carries the
partition's whole unbuffered clock net (11.3 pF), and the top's tree then reached the
partition pins 14 ns late and padded the register tree with delay buffers to match:

::

   14.397   15.985 ^ u_port0/clk_core (sch_port)
   -8.348   slack (VIOLATED)

The top's clock tree and routing therefore wait for the routed partition's views.

Run 11, top
-----------

The top was built on run 11's routed partition views (clock pin 0.155 pF, clock-tree path 1.75
to 2.10 ns at the slow corner). Two changes came from a trial of the top on run 9's routed
views. The flow's constraints held ``scan_en`` and ``scan_mode`` to one ``clk_pp`` cycle through
the clock-crossing bound, which left -3.44 ns and TNS -4,515 ns after the tree; with four cycles,
as into ``clk_core``, the trial had -0.36 ns. Global routing left one overflow on Metal5 in the
spine, and with Metal3 held back by 0.3 in place of 0.5 it had none.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage (flow's figures)
     - Setup (ns)
     - Hold (ns)
   * - placement (``scripts/placed_timing.sh``), slow / fast
     - -0.319 / 1.744
     - -0.173 / -0.568 (ideal clocks)
   * - after the tree and repair
     - -1.752 (TNS -27.7)
     - 0.047
   * - global route (0 overflow, 1,392 diodes at partition pins)
     - -0.716 (TNS -6.8)
     - -0.020
   * - detailed route
     - 0 violations
     -

``signoff run signoff/mirabelle_sch.toml -D eco=`` on the routed top, before its ECO:

::

   fail setup/func/slow_1p08V_125C: -3.3313 ns, u_ingress_fifo/read_pointer[0]$_DFFE_PN0P_/Q to u_ingress_fifo/head_data[22]$_DFF_P_/D; 204 of 13908 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.020117 ns ... 3 of 13881 endpoints miss
   fail slew/func/slow_1p08V_125C: 68 pins over; capacitance: 50 pins over; fanout: 1 pin over
   fail synth/test=workload: fails from seed3: ... port 1 returned unknown descriptor 0x96ee9e19aa
   fail shorts: 2 shorts: VSS to the obstruction of u_port0 on Metal1 at 1836.000 1360.800 um ...
   fail macro/sch_port: 1593 faults at the macro's edge: a wire touches its inner Metal1 at (1917.84, 1360.80) ...
   fail unlisted/func: 1434 crossings with no [[crossing]] entry

The worst setup path is the ingress FIFO's read multiplexer: the read pointer drives a tree
of ``buf_1`` cells of 100 to 330 fF each, 9.4 ns in all, where the flow's global-route
estimate gave -0.7 ns. The crossings are now listed in ``signoff/mirabelle_sch.toml`` and
pass (7 of 7). The top's ECO stopped before its changes with ``invalid command name "NULL"``:
looking up a driver by name failed for names with brackets. The partition's ECO results
were rebuilt from the unchanged script.

Not run on the top: its ECO, the kit's stricter antenna deck, flat timing on the ECO result.

