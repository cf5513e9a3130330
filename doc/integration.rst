Mirabelle-SCH integration notes
===============================

Mirabelle-SCH is a hard block of 4,504.64 x 2,308.00 um with the packet-processor
interface on its west edge and the dequeue interface on its east edge. The die follows the
partition outline and the top's own area, both derived from the synthesized cells (the
partition's at the RTL freeze, the top's at the stamp change of 6280ea4). These notes list
what the chip must provide and respect.
Ports, registers and timing at the pins are specified in the Mirabelle-SCH interface
document.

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
     - the scheduler's core clock; also clocks the egress traffic manager's dequeue
       interface
   * - ``clk_pp``
     - 125 MHz
     - the packet processor's clock, asynchronous to ``clk_core``

Both clocks enter on the west edge. Because the budgets of the interface document count
from the mean clock arrival at the block's port registers, the chip's clock tree must
balance the clock at the block's clock pins with the clock of the packet processor and of
the traffic manager within the skew that the chip allows for those interfaces. In scan
shift both clocks are driven at 25 MHz.

Resets
------

* Both clocks must run while either reset is asserted and while it is released. The
  block's reset handshake and the reset synchronizers, including the one inside each
  partition, need them. If ``clk_pp`` stops, a core reset still takes effect
  after 16 ``clk_core`` cycles, but the ``clk_pp`` halves of the FIFOs are then cleared
  only when ``clk_pp`` runs again.
* Hold ``rst_core_n`` low for at least 32 ``clk_core`` cycles and ``rst_pp_n`` low for at
  least 4 ``clk_pp`` cycles, so that the handshake completes.
* The resets may be asserted and released in any order and independently. A reset of
  ``clk_pp`` alone leaves the flow table, the queued descriptors and the dequeue side
  running.
* After a core reset, ``in_ready`` stays low until the flow table has been cleared (at
  least 512 ``clk_core`` cycles). Every flow then has inverse rate 0 and budget 0, which
  stamps each packet with its arrival as deadline. The packet processor writes the flow
  table, and ``FRAME_SHIFT`` if 12 is not wanted, before it sends packets.
* Words, descriptors and read responses in flight are lost in a reset as the interface
  document states. The packet processor and the traffic manager must treat a reset of
  either domain as the loss of everything that had not completed.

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
limit. The route from the traffic manager has no spare cycle for a pipeline stage of its own. A port accepts at most one request every two cycles, and only
while it has a descriptor to return. The traffic manager can keep ``deq_req_valid`` high
while it wants descriptors and count the accepted requests. It must not take a low
``deq_req_ready`` as an empty port. While a frame's list is walked into the heap, a port
that holds nothing earlier accepts no request for about two cycles per walked descriptor,
up to about 510 cycles.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Port
     - Clock domain
     - Chain
   * - ``scan_in[2p+1:2p]``, ``scan_out[2p+1:2p]``
     - ``clk_core``
     - the two chains of partition p (p = 0 to 3)
   * - ``scan_in[9:8]``, ``scan_out[9:8]``
     - ``clk_core``
     - the top's two ``clk_core`` chains
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``clk_pp``
     - the top's ``clk_pp`` chain

In scan shift ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 40 ns. For
capture ``scan_en`` is 0 and ``scan_mode`` stays 1, which keeps the reset synchronizers
and the reset handshake bypassed so that the resets are controlled from the pins. In
functional mode both are 0. The scan ports have 16 ns outside the block in scan shift, in
and out.

Partition budgets
-----------------

These budgets hold inside the block and matter only for flat timing across the levels. A
partition gives 60% of the ``clk_core`` period (5.217 ns) outside on every spine port,
40% (3.478 ns) on ``rst_core_n``, and 40% of the period on its scan ports in every mode
(16 ns in scan shift). The implementation flow also times a mode ``flow`` with
``scan_en`` and ``scan_mode`` free. It is not a sign-off mode and needs no constraints
from the chip.

Power
-----

The block carries its power on TopMetal2, which the chip's grid joins. The block's static
IR drop is limited to 3% per rail from its TopMetal2 grid inward, 1.5% in the top's grid
and 1.5% in each partition's. The drop of the chip's own grid comes on top of that and is
the chip's budget.

Hand-off
--------

For the top level and the partition, the hand-off contains the GDS, the LEF abstract,
Liberty timing views at the slow (1.08 V, 125 C) and fast corners, the final netlist, the
SPEF of each corner and the SDC of each mode (``func`` and ``shift``). The chip needs the
top level's views only. The partition's views are included for flat timing across the
hierarchy. The block is delivered with its sign-off verdict and its run table; where it is
not signed off, the README of the release says so.

So far only placed views exist: the partition's abstract LEF and Liberty at the slow,
typical and fast corners, written from the placed partition by ``make -f flow/Makefile
views-sch_port`` into ``build/flow/sch_port/views/frames16``. They serve the top's
placement and are estimates. No GDS, SPEF or routed view has been handed off, and the
paths of the final views will be given with the hand-off target of the build.
