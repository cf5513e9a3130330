Mirabelle-SCH integration notes
===============================

Mirabelle-SCH is a hard block of 4,504.64 x 2,308.00 um with the packet-processor
interface on its west edge and the dequeue interface on its east edge. The die follows the
partition outline and the top's own area, both derived from the synthesized cells (the
partition's at the RTL freeze, the top's at the stamp change of 6280ea4). Inside, a spine
of top-level logic runs east to west through the middle, and the four port partitions
``u_port0`` to ``u_port3`` fill the corners. These notes list what the chip
must provide and respect. Ports, registers and timing at the pins are specified in the
Mirabelle-SCH interface document.

Pins
----

Every signal pin lies on the west or the east edge, within the span of the spine. The
spans below follow from the floorplan of the specification (section Floorplan and
clocking) and the pin script of the flow. The core's rows lie on a pitch of 3.78 um from
22.68 to 2,286.90 um above the die's lower edge, so the spine between the partitions runs
from 948.78 to 1,360.80 um. The pins keep 10 um from the partitions, and the west pins
end at the lower edge of the flow table's keep-out, 40 um below its macros (1,131.03 um).
The flow reports the same spans when it places the pins (message FLW-0925).

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 14 26

   * - Edge
     - Ports
     - Span (um above the lower edge)
     - Layers
     - Budget outside the block
   * - west
     - ``in_valid``, ``in_ready``, ``in_data[79:0]``, ``cfg_rsp_valid``,
       ``cfg_rsp_ready``, ``cfg_rsp_data[31:0]``
     - 958.78 to 1,091.03
     - Metal3
     - 3.6 ns in and out, on ``clk_pp``
   * - west
     - ``clk_core``, ``clk_pp``, ``rst_core_n``, ``rst_pp_n``
     - 958.78 to 1,091.03
     - Metal3
     - resets bounded to 8.0 ns, see Resets
   * - west
     - ``scan_en``, ``scan_mode``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - 958.78 to 1,091.03
     - Metal3
     - 40% of the chain's clock period, see Scan
   * - east
     - ``deq_req_valid[3:0]``, ``deq_req_ready[3:0]``, ``deq_valid[3:0]``,
       ``deq_ready[3:0]``, ``deq_data[159:0]``
     - 958.78 to 1,350.80
     - Metal3
     - 5.65 ns in and out, on ``clk_core``

The west edge holds 144 pins and the east edge 176, every one on Metal3 in the block's
abstract. The abstract carries no antenna figures, so the chip's antenna check does not see
the gates that the input pins drive inside the block. Each gate that a signal input pin
drives has a diode (``sg13g2_antennanp``) on its net that abuts the gate, in its row or one
or two rows away, so that the two join at the lowest metal (flow/tcl/antenna_diodes.tcl);
the flow places them before global routing and again for the gates that its repairs and
each ECO round add. Where a round finds no room beside a gate, the diode lies up to 12 um
away (in run 28, 3 of the top's gates and 5 of the partition's). The clock pins ``clk_core`` and ``clk_pp`` drive clock buffers without one: the chip must count those
buffers' gates from the netlist or put a diode at those two pins. The west pins stop 40 um
below the flow-table macros, because with pins up to 10 um below the table global routing
overflowed at the table's corner (run 14). Budgets count from the mean
clock arrival at the block's port registers. Inputs are timed with an ``sg13g2_buf_4``
driver and outputs with 20 fF of load. Every input and output of the ingress, response and
dequeue interfaces goes to or from a register placed at its pin, except ``cfg_rsp_ready``
and ``deq_ready``, which drive the load enables of the output registers.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Clock
     - Frequency
     - Source
   * - ``clk_core``
     - 115 MHz
     - the scheduler's core clock, which also clocks the egress traffic manager's dequeue
       interface
   * - ``clk_pp``
     - 125 MHz
     - the packet processor's clock, asynchronous to ``clk_core``

Both clocks enter on the west edge. Because the budgets of the interface document count
from the mean clock arrival at the block's port registers, the chip's clock tree must
balance the clock at the block's clock pins with the clock of the packet processor and of
the traffic manager within the skew that the chip allows for those interfaces. The
block's own ``clk_core`` tree reaches its registers 3.19 to 4.70 ns after the clock pin at
the slow corner and 1.39 to 2.09 ns at the fast corner (flat timing of run 28, SRAM clock
pins included). Its standard-cell registers of both levels see 4.13 to 4.70 ns at the slow
corner (run 28), and the timing views carry that insertion delay.
In scan shift both clocks are driven at 25 MHz.

Resets
------

* Both clocks must run while either reset is asserted and while it is released. The
  block's reset handshake and the reset synchronizers, including the one inside each
  partition, need them. If ``clk_pp`` stops, a core reset still takes effect
  after 16 ``clk_core`` cycles, but the ``clk_pp`` halves of the FIFOs are then cleared
  only when ``clk_pp`` runs again.
* Hold ``rst_core_n`` low for at least 32 ``clk_core`` cycles and ``rst_pp_n`` low for at
  least 4 ``clk_pp`` cycles, so that the handshake completes.
* The resets may be asserted and released in any order and independently. Their pins reach
  the registers only through reset synchronizers, so their wires inside the block are
  bounded to 8.0 ns and have no hold check.
* After a core reset, ``in_ready`` stays low until the flow table has been cleared (at
  least 512 ``clk_core`` cycles). Every flow then has inverse rate 0 and budget 0, which
  stamps each packet with its arrival as deadline. The packet processor writes the flow
  table, and ``FRAME_SHIFT`` if 12 is not wanted, before it sends packets.
* Words, descriptors and read responses in flight are lost in a reset as the interface
  document states. The packet processor and the traffic manager must treat a reset of
  either domain as the loss of everything that had not completed.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Reset alone
     - At the ports
     - State lost
   * - ``rst_core_n``
     - ``in_ready`` falls within 8 ``clk_pp`` cycles and stays low until the core has left
       reset and cleared the flow table. ``deq_req_ready`` and ``deq_valid`` are low in reset
       and in the first cycle after it. ``cfg_rsp_valid`` falls when the response queue is
       cleared.
     - the flow table, the frame shift, the counters, every port's descriptors and the
       words in both stream queues
   * - ``rst_pp_n``
     - ``in_ready`` and ``cfg_rsp_valid`` fall at once. ``in_ready`` is low in the first
       ``clk_pp`` cycle after the release and rises within 16 ``clk_pp`` cycles of it. The
       dequeue side is not affected.
     - the words in both stream queues and the response of a read in flight, while the
       flow table and the partitions keep running

Outstanding descriptors
-----------------------

Each port's descriptor store holds 512 descriptors. When a packet arrives for a full port,
the block holds the whole ingress stream rather than drop the packet, because a dropped
descriptor would leak its packet buffer and the interface has no path to return it. A port
that is not dequeued therefore stops the other three ports and all configuration.

The packet processor must keep each port within 512 outstanding descriptors, counting
every packet of the port sent on the ingress stream and not yet delivered on ``deq_data``.
With traffic spread evenly and one port not dequeued, that port fills in about 2,000
cycles.

Packet-processor interface
--------------------------

The packet processor sits next to the west edge. Its outputs to ``in_valid``, ``in_data``
and ``cfg_rsp_ready`` and its inputs from ``in_ready``, ``cfg_rsp_valid`` and
``cfg_rsp_data`` must meet 3.6 ns outside the block. Because ``cfg_rsp_ready`` runs inside
the block straight to the load enable of the response register, it must come from a
register at the packet processor. Unused fields of the ingress word must be zero, or the
word is dropped.

Traffic manager and dequeue budget
----------------------------------

Because the egress traffic manager sits across the die, the dequeue interface gives 5.65
ns of every ``clk_core`` period to the outside, in both directions. Every dequeue output
comes from a register at the east pins, and ``deq_req_valid`` is registered at the pin.
``deq_ready`` runs straight to the load enable of the east output register and has 2.78 ns
inside. The traffic manager must drive it from a register with no logic after it.

A descriptor reaches the pins at most 6 cycles after its request is accepted, which is the
limit. The route from the traffic manager has no spare cycle for a pipeline stage of its
own. A port accepts at most one request every two cycles, and only while it has a
descriptor to return. The traffic manager can keep ``deq_req_valid`` high while it wants
descriptors and count the accepted requests. It must not take a low ``deq_req_ready`` as an
empty port. While a frame's list is walked into the heap, a port that holds nothing
earlier accepts no request for about two cycles per walked descriptor, up to about 510
cycles.

Scan
----

Every register is scanned, and no chain mixes clocks.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Port
     - Clock domain
     - Chain
   * - ``scan_in[2p+1:2p]``, ``scan_out[2p+1:2p]``
     - ``clk_core``
     - the two chains of partition p (p = 0 to 3), 4,340 flops each in run 18
   * - ``scan_in[9:8]``, ``scan_out[9:8]``
     - ``clk_core``
     - the top's two ``clk_core`` chains
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``clk_pp``
     - the top's ``clk_pp`` chain

The top's own chains are shorter than the partitions' (2,557, 2,557 and 1,438 flops in run
4, before the stamp change of 6280ea4 added 64 flops). In scan shift ``scan_en`` and
``scan_mode`` are 1 and both clocks run at 40 ns. For capture ``scan_en`` is 0 and
``scan_mode`` stays 1, which keeps the reset synchronizers and the reset handshake
bypassed so that the resets are controlled from the pins. In functional mode both are 0.
The constraints of ``func`` and ``shift`` hold both at a constant. The scan ports have 40% of
their clock's period outside the block (16 ns in scan shift, in and out).

Sign-off times the modes ``func`` and ``shift``. Capture, with ``scan_mode`` at 1 and
``scan_en`` at 0, is covered only by the implementation flow's mode ``flow``, which leaves
both test controls free, and is not signed off.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the TopMetal2
straps of the top's grid, which run east to west, 4.0 um wide at a pitch of 60.0 um (37 for
each supply), and the TopMetal2 sides of its ring, 5.0 um wide, inside the 20 um margin of
the die. The chip's grid joins them from above. The abstract blocks Metal1 to TopMetal2 over
the whole block, so the chip routes nothing across it. Below them the top's grid has TopMetal1 straps (2.2 um at 75.6 um) down
to the Metal1 rails, and Metal5 straps over the flow-table macros. Each partition has its
own TopMetal1 straps (2.2 um at 75.6 um), which the top's TopMetal2 straps join, Metal1
rails and Metal5 straps over its SRAMs.

Static IR drop is limited to 3% per rail from the block's TopMetal2 pins inward, 1.5% in
the top's grid and 1.5% in each partition's, because the drops of the two levels add.
Sign-off's ``ir`` check passed at both levels in run 18. The drop of the chip's own grid
comes on top of that and is the chip's budget. The block draws 250.69 mW on the
testbench's sustained workload at the sign-off period, of which each partition draws
50.00 mW (run 18, sign-off's power of each level).

Partition
---------

The partition ``sch_port`` is hardened once and placed four times inside the block. The
chip needs the top level's views only. The partition's views are handed off for flat
timing across the hierarchy and for a chip that places the partitions itself.

Its abstract is 2,212.32 x 926.10 um. All 236 signal pins lie on its lower edge, within
1,593 to 2,202 um of its west end, on Metal2 and Metal4. Its supply pins are the TopMetal1 straps, and the
abstract blocks every layer that the partition uses, so nothing routes over it. The
partition routes signals on Metal1 to Metal5 only.

The top places the partitions in the corners of its core, the upper pair as drawn and the
lower pair mirrored, so that every partition's pins face the spine. The flow reports these
places (message FLW-0923):

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Instance
     - Outline (um)
     - Orientation
   * - ``u_port0``
     - 20.16, 1,360.80 to 2,232.48, 2,286.90
     - R0
   * - ``u_port1``
     - 2,272.32, 1,360.80 to 4,484.64, 2,286.90
     - R0
   * - ``u_port2``
     - 20.16, 22.68 to 2,232.48, 948.78
     - MX
   * - ``u_port3``
     - 2,272.32, 22.68 to 4,484.64, 948.78
     - MX

The channel between the two partitions of a row is 39.84 um, since the core's edges lie on
the 0.48 um site grid, and stays free of cells. A chip that places the partitions itself
must also keep these rules:

* No cell rows within 40 um of a partition's long edges or 10 um of its ends, so that its
  pins escape on Metal2 to Metal5.
* TopMetal2 straps across every partition, joined to its TopMetal1 straps.
* A diode (``sg13g2_antennanp``) beside every gate that a partition output drives, because
  the abstract has no antenna figures. Inside the partition, each gate that a signal input
  drives has a diode beside it (in run 28 all but 5, whose diodes lie up to 12 um away), and
  each SRAM input pin a diode on its net; the top adds one
  at each partition input pin as well. The partition's clock pin ``clk_core`` has none.
* The ``clk_core`` tree balanced against the partition's own register insertion, 2.26 to
  2.69 ns from its clock pin on sign-off's extraction (run 22). The views carry its middle in
  ``sch_port_insertion.txt``. Each partition's clock pin hangs on a buffer of its own on the
  top's trunk, the top delays its own registers to meet the latest pin, and each earlier
  pin is delayed, so that the middles of both levels' register arrivals agree within
  0.261 ns. The pins are set on the global route's parasitics, not on a placement estimate,
  which reads a 4 mm feed 0.2 ns slow. Flat timing reads 0.169 ns in run 28 (``make
  flat-timing``, the specification's clock budgets).

A partition gives 60% of the ``clk_core`` period (5.217 ns) outside on every spine port,
40% (3.478 ns) on ``rst_core_n``, and 40% of the period on its scan ports in every mode
(16 ns in scan shift). Every partition port is registered at its pin. The implementation
flow also times a mode ``flow`` with ``scan_en`` and ``scan_mode`` free. It is not a
sign-off mode and needs no constraints from the chip.

Withdrawn memory shape
----------------------

The kit's new memory release withdraws the single-port 512x64 SRAM
(``RM_IHPSG13_1P_512x64_c2_bm_bist``). The block does not use it. Each descriptor store is
a pair of ``RM_IHPSG13_1P_256x64_c2_bm_bist``, so the block holds 18 macros: two
``RM_IHPSG13_2P_512x32_c2_bm_bist`` in the spine, and two 256x64 and two
``RM_IHPSG13_1P_64x64_c2_bm_bist`` in each partition. The flow's kit set-up is generated
from the installed kit without the withdrawn shape, and the build fails if any netlist, LEF
or Liberty file that it reads names it. The hand-off runs the same check on every
netlist, LEF and Liberty file that it delivers. The chip's own kit set-up must leave the
shape out as well.

Hand-off
--------

``make handoff`` writes the views of both levels into ``build/handoff``, one folder for each
level, with a manifest (``manifest.tsv``) that gives each file's level, kind, corner or
mode, SHA-256 checksum, the commit and run that made it, and its source. The layouts are
those of the variant that ``HANDOFF_VARIANT`` names (the timing ECO's ``_eco``), and the
target fails if that variant is missing for either level or if any view is missing or
empty. ``HANDOFF_BUILD`` and ``HANDOFF_SIGNOFF`` name the flow's build and the sign-off
runs, and ``HANDOFF_RUN`` names the run for the manifest.

The parasitics, the netlists and the database from which the other views are written come
from each level's sign-off run (``build/signoff``), whose report must show that it read the
variant's ``6_final.odb``. ``make handoff`` therefore follows the sign-off of both levels.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Source
   * - ``LEVEL.gds``
     - the variant's ``6_final.gds``, the top's with the partition's GDS merged in
   * - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` in a session with only that corner loaded, with that corner's
       SPEF, from the level's SDC in mode ``flow`` without input drivers (the top's model
       takes the partitions from the delivered partition model)
   * - ``LEVEL.v``, ``LEVEL_power.v``
     - sign-off's netlist of the layout, without and with supply pins, with antenna diodes
       and without fill
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - sign-off's extraction with maximum and minimum RC
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``write_sdc`` after the level's SDC in that mode, with both corners loaded

Sign-off's SPEF files state their corner in the capacitance unit (``*C_UNIT 1.12 PF`` at
the slow corner and ``0.88 PF`` at the fast one), and name the hierarchy divider ``|``,
because instance names hold a ``/``. A reader must take both from the header.

The project's SDCs take their port budgets from the mean clock arrival of the layout. In
the delivered SDCs that arrival is written out as a reference pin, the register clock pin
nearest the mean over both corners, so each file stands alone. Each is read back alone in
``sta`` on the delivered netlist, Liberty and SPEF, and must give the worst slack of each
corner and the slack at every port and timing endpoint within 1 ps of the project's SDC, or
the target fails. The comments that give each exception its reason are not carried over,
and the project's SDC is the reference for them.

The hand-off of run 18 (``make handoff``, ``HANDOFF_VARIANT=_trim``, commit 175d055) was
written from the trim layouts of both levels and the parasitics of their whole sign-off runs,
both SIGNOFF PASS. It holds 20 views, listed in ``build/handoff/manifest.tsv``, no file names
the withdrawn shape (``make withdrawn`` read 87 netlists, 34 LEF and 101 Liberty files), and
the stand-alone SDCs agree with the project's within 0.000 ps on 41,172 figures of the
partition and 33,368 of the top in each mode.

The timing views that the flow writes for itself (``make views``) are those that the top was
built and signed off with. They are written from the flow's own extraction at nominal RC and
are not handed off.

Known misses
------------

Both levels' whole sign-off ends in SIGNOFF PASS in run 18 (release 1.0, runs/10_run18.rst)
and again in run 19 (runs/11_run19.rst), and flat timing of the two levels together meets
setup and hold in ``func`` and ``shift`` at the slow and fast corners. The figures in this
document are those of release 1.0 unless they name run 19. Release 1.0 misses one target of
the project's own, the partition's placed slack (-1.417 ns against -0.43 ns), which run 19
meets (+0.314 ns) with timing-driven placement.

The closing margins are small: in run 19, setup +0.188 ns in the partition and +0.118 ns at
the top, hold 0.038 ns and 0.031 ns, and flat hold 0.031 ns at the fast corner (release 1.0:
+0.009 and +0.036 ns, 0.049 and 0.025 ns, flat 0.025 ns). A chip that times the block flat
with other parasitics or derates must expect those figures to move.

These checks were not run on the block:

* The kit's extra DRC rules, the latch-up deck among them, are not run on the top's GDS,
  as at a release of over 10,000 cells. The partition's GDS is checked with them.
* Sign-off does not see antennas across a partition's or an SRAM's edge. ``make
  antenna-strict`` runs the kit's antenna deck with a diode counted only from the layer at
  which it joins the gate, against 200 where up to 220 may stand. In run 28 it passes the
  partition's GDS, with 2 gates at 201.1 that stand, and the top's, where it reads the same
  two gates inside the partition and none of the top's own.
* Capture (``scan_mode`` 1, ``scan_en`` 0) is not timed at sign-off.
