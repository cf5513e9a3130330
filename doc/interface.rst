Mirabelle-SCH interface
=======================

Mirabelle-SCH takes an 80-bit descriptor stream from the packet processor on ``clk_pp``,
stamps every packet with a deadline, and returns the descriptors of each of its four
uplink ports in deadline order to the egress traffic manager on ``clk_core``.
Configuration travels in-band on the same stream, and read data returns on a 32-bit
response stream. This document gives everything that can be seen at the ports and in the
configuration registers of the top level ``mirabelle_sch``. The internal design is
described in the Mirabelle-SCH specification.

Every port is sampled and driven on the rising edge of its clock. All streams use
valid/ready. A word is transferred in a cycle in which both are high, and a sender never
withdraws valid or changes data before the word is transferred.

Ports
-----

Budgets are the time taken outside the block, counted from the mean clock arrival at the
port registers. Inputs are driven by ``sg13g2_buf_4`` and outputs are loaded with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 7 53

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget and notes
   * - ``clk_core``
     - in
     - 1
     -
     - west
     - 115 MHz (8.695 ns)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - active low, see Resets
   * - ``clk_pp``
     - in
     - 1
     -
     - west
     - 125 MHz (8.0 ns), asynchronous to ``clk_core``
   * - ``rst_pp_n``
     - in
     - 1
     - async
     - west
     - active low, see Resets
   * - ``in_valid``
     - in
     - 1
     - ``clk_pp``
     - west
     - 3.6 ns, registered at the pin
   * - ``in_ready``
     - out
     - 1
     - ``clk_pp``
     - west
     - 3.6 ns, from a register
   * - ``in_data``
     - in
     - 80
     - ``clk_pp``
     - west
     - 3.6 ns, registered at the pin
   * - ``cfg_rsp_valid``
     - out
     - 1
     - ``clk_pp``
     - west
     - 3.6 ns, from a register
   * - ``cfg_rsp_ready``
     - in
     - 1
     - ``clk_pp``
     - west
     - 3.6 ns; drives the load enable of the response output register, leaving 4.16 ns
       inside
   * - ``cfg_rsp_data``
     - out
     - 32
     - ``clk_pp``
     - west
     - 3.6 ns, from a register
   * - ``deq_req_valid``
     - in
     - 4
     - ``clk_core``
     - east
     - 5.65 ns, registered at the pin; bit p is port p
   * - ``deq_req_ready``
     - out
     - 4
     - ``clk_core``
     - east
     - 5.65 ns, from a register
   * - ``deq_valid``
     - out
     - 4
     - ``clk_core``
     - east
     - 5.65 ns, from a register
   * - ``deq_ready``
     - in
     - 4
     - ``clk_core``
     - east
     - 5.65 ns; drives the load enable of the output register, leaving 2.78 ns inside
   * - ``deq_data``
     - out
     - 160
     - ``clk_core``
     - east
     - 5.65 ns, from a register; port p at bits 40p+39 to 40p
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - 0 in function, 1 in scan shift
   * - ``scan_mode``
     - in
     - 1
     - static
     - west
     - 0 in function, 1 in scan shift and capture
   * - ``scan_in``
     - in
     - 11
     - shift
     - west
     - 16 ns at 25 MHz in scan shift
   * - ``scan_out``
     - out
     - 11
     - shift
     - west
     - 16 ns at 25 MHz in scan shift

In scan shift every clock runs at 40 ns. The scan chains are listed in the Mirabelle-SCH
integration notes.

Ingress stream
--------------

The packet processor sends one 80-bit word per transfer on ``in_data``. Bits 79:78 give
the kind of the word.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Kind
     - Bits
     - Field
   * - all
     - 79:78
     - kind: 00 packet, 01 configuration write, 10 configuration read, 11 unknown
   * - packet
     - 77:69
     - flow (0 to 511)
   * -
     - 68:67
     - port (0 to 3)
   * -
     - 66:53
     - length in bytes
   * -
     - 52:40
     - zero
   * -
     - 39:0
     - egress descriptor, returned unchanged on ``deq_data``
   * - configuration write
     - 77:62
     - register address
   * -
     - 61:30
     - write data
   * -
     - 29:0
     - zero
   * - configuration read
     - 77:62
     - register address
   * -
     - 61:0
     - zero

A word of kind 11, or one with a non-zero bit in a field marked zero, is dropped and
increments ``DROP_COUNT``. It has no other effect, and a dropped read gets no response.

Words take effect in stream order. A packet enters stamping only when its port can take
it. A port whose store holds 512 descriptors therefore stops the whole stream until one of
its descriptors is popped. ``in_ready`` then falls, and nothing is dropped. The integrator
must keep each port within 512 outstanding descriptors (Mirabelle-SCH integration notes,
Outstanding descriptors). A configuration read holds the words behind it until its data is
queued for the response stream, so reads are answered in stream order.

With the response stream and every port accepting, the block takes one word per
``clk_core`` cycle, minus one cycle in 65,536 for the flow-table scrub.

Deadline stamping
-----------------

Each flow has two 32-bit words in the flow table.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Word
     - Bits
     - Field
   * - 0
     - 31:12
     - inverse rate, 8.12 fixed point, ``clk_core`` cycles per byte
   * - 0
     - 11:0
     - latency budget, in units of 256 cycles
   * - 1
     - 31:0
     - last finish time L, 28.4 fixed point, cycles modulo 2^28

A packet's arrival A is the value of ``TIME_NOW`` in the cycle in which the packet enters
the stamping pipeline. All sums below are modulo 2^32 and all shifts are logical.

#. a = 16 A.
#. The start is L if (L - a) lies in 1 to 2^31 - 1, and a otherwise.
#. The cost is (length x inverse rate) >> 8, which keeps four fractional bits.
#. The finish is start + cost. If (finish - a) exceeds 2^30, the finish becomes a + 2^30,
   which is 2^26 cycles after arrival.
#. L is replaced by the finish.
#. The deadline, in whole ``clk_core`` cycles, is A + ((finish - a) >> 4) + 256 x budget.

For example, a 64-byte packet of a 10 Gb/s flow (inverse rate 377, that is 377/4096 cycles
per byte) costs 64 x 377 / 4096 = 5.89 cycles, held as 94/16 = 5.875 cycles. A flow with L
at or behind arrival gets a deadline of A + 5 + 256 x budget and L = 16 A + 94. When
packets of one flow arrive faster than their cost, L runs ahead of arrival and each packet
adds exactly its cost to L, whatever its arrival. Back-to-back packets of one flow, one
per cycle, always see the L of the packet before.

Every 65,536 ``clk_core`` cycles one flow is scrubbed, in the order 0, 1, ... 511, 0, and
so on. With a = 16 x ``TIME_NOW``, a flow whose (a - L) lies strictly between 2^30 and
2^31 gets L = a - 2^30. Because each flow is visited once every 2^25 cycles, an idle flow
is moved before its L falls 2^27 cycles behind, and it is never read as lying ahead of
arrival.

Deadlines are serial numbers. Deadline d1 is earlier than d2 when (d2 - d1) modulo 2^32
lies in 1 to 2^31 - 1.

Dequeue
-------

Each port p has its own request and response handshake, and the four ports are
independent.

A request is accepted in a cycle in which ``deq_req_valid[p]`` and ``deq_req_ready[p]``
are both high. ``deq_req_ready[p]`` is high only when port p holds a descriptor in its
heap that it may return (see Dequeue order) and that no earlier request has claimed, and a
response slot is free. It is never high in two consecutive cycles. A port therefore
accepts at most one request every two cycles, and an accepted request always returns
exactly one descriptor.

The descriptor of an accepted request appears on ``deq_valid[p]`` and
``deq_data[40p+39:40p]``. It is taken in the cycle in which ``deq_valid[p]`` and
``deq_ready[p]`` are both high. ``deq_valid[p]`` and the data hold until then. With
``deq_ready[p]`` high, the descriptor of a request accepted in cycle c is on the pins in
cycle c+6 at the latest.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Step
   * - c
     - ``deq_req_valid[p]`` and ``deq_req_ready[p]`` high, request registered at the pin
   * - c+1
     - request registered at the partition's pin
   * - i = c+2 or c+3
     - pop issues at the next heap slot, descriptor store read at the root's index
   * - i+1
     - store data registered in the partition
   * - i+2
     - descriptor on the partition's output register, crossing the spine
   * - i+3
     - descriptor on ``deq_data`` with ``deq_valid[p]`` high, at cycle c+6 at the latest

Responses wait in a four-entry queue behind the output register while ``deq_ready[p]`` is
low. The requests that ``deq_req_ready[p]`` admits never exceed the free response slots,
so a long stall of ``deq_ready[p]`` only holds ``deq_req_ready[p]`` low.

Dequeue order
~~~~~~~~~~~~~

Each pop returns the descriptor with the earliest key in the port's heap. The frame shift
s (``FRAME_SHIFT``), the frame parameter N (``FRAMES``), the current frame F
(``CURRENT_FRAME``) and the walk-ahead frame H (``WALK_FRAME``) decide the key. A deadline
d lies in frame d >> s. F follows real time and never leads it (F <= ``TIME_NOW`` >> s).
H, from F to F+N-1, is the highest frame that the heap may hold, and it runs ahead of F
only while traffic ahead of real time keeps the port busy. How F and H move is given in
the Mirabelle-SCH specification, section Frame ring and rollover. The resulting order
among the descriptors of one port is deadline order, with these exceptions.

#. Descriptors with equal deadlines leave in either order.
#. A descriptor whose frame lies more than N-1 frames before F when it enters the heap
   is late and is counted in ``LATE_COUNT``. It leaves as if its deadline were the first
   cycle of frame F-N+1, in either order with other descriptors of that deadline.
   Because F never leads real time, a descriptor is never late if its frame is at least
   (``TIME_NOW`` >> s) - N + 1 when it is pushed. A late descriptor pushed while the heap
   has no room waits as in exception 4 and is not counted.
#. A descriptor whose frame lies more than N-1 frames after F when it is pushed lies
   beyond the horizon and is counted in ``BEYOND_COUNT``. It leaves as if its deadline
   were just after the last cycle of frame F+N-1, after every descriptor of that frame or
   earlier. Descriptors beyond the horizon leave in push order among themselves.
#. While the heap has no room (255 descriptors with those on their way in, or 254 while a
   list is walked), a descriptor pushed at or before frame H waits on the list of its own
   frame, or of frame F if its frame is earlier, and the lists at or before H wait as well.
   A waiting descriptor leaves as if its deadline were the first cycle of frame F if its
   own frame is earlier, and a descriptor that reaches the heap while it waits can leave
   ahead of it.
#. If the heap fills while the list of a frame M is walked, a descriptor of frame M can
   leave ahead of an earlier one of that list that the walk has not reached yet.
#. A descriptor takes part in the order once it has reached the heap: within 48
   ``clk_core`` cycles after its packet was taken at the pins if its frame is at or before
   H, and otherwise when the drain engine walks its frame's list.

The 48-cycle bound assumes that the stream is not held (a full store, a stalled response
stream, a port sent packets faster than it takes them, or a port sent 2^s - 1 packets
beyond the horizon within one frame) and that ``clk_pp`` is not slower than its nominal
period. It bounds the order check and is not a performance target.

The drain engine walks the lowest non-empty list at or before H, at one descriptor every
two cycles, newest first. While it walks the list of frame M, a descriptor that reaches
the heap with frame M or later cannot be requested until the walk has ended or the heap
holds 255 descriptors. Descriptors of earlier frames can be requested at once. A traffic
manager that requests faster than the walk therefore receives a walked frame in deadline
order, and ``deq_req_ready[p]`` can stay low meanwhile, for about two cycles per walked
descriptor.

Configuration registers
-----------------------

Addresses are 16 bits. Every register is 32 bits wide, and unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 17 16 8 12 47

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000-0x03FF
     - ``FLOW``
     - RW
     - 0
     - flow table, address = {flow[8:0], word}; cleared by the sweep after a core reset
   * - 0x0400
     - ``FRAME_SHIFT``
     - RW
     - 12
     - frame shift s in bits 3:0
   * - 0x0401
     - ``DROP_COUNT``
     - RO
     - 0
     - ingress words dropped
   * - 0x0402
     - ``REFUSE_COUNT``
     - RO
     - 0
     - configuration accesses refused
   * - 0x0403
     - ``TIME_NOW``
     - RO
     - 0
     - ``clk_core`` cycle counter
   * - 0x0404
     - ``STATUS``
     - RO
     - 0
     - bit p (0 to 3) set when port p holds no descriptor, bit 4 set when the flow-table
       clear has finished
   * - 0x0800-0x0BFF
     - ``PORT``
     - see below
     - see below
     - port registers, address = 0x0800 + 0x100 x port + register

Each port has these registers.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Register
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``OCCUPANCY``
     - RO
     - 0
     - descriptor store entries in use, 0 to 512
   * - 0x01
     - ``HEAP_COUNT``
     - RO
     - 0
     - heap entries, 0 to 255
   * - 0x02
     - ``CURRENT_FRAME``
     - RO
     - 0
     - current frame F, bits 31-s to 0 of the frame number, zero-extended
   * - 0x03
     - ``PUSH_COUNT``
     - RW
     - 0
     - descriptors pushed
   * - 0x04
     - ``POP_COUNT``
     - RW
     - 0
     - descriptors popped
   * - 0x05
     - ``HEAP_OPS``
     - RW
     - 0
     - heap operations issued; insert, pop and replace count one each
   * - 0x06
     - ``DRAIN_COUNT``
     - RW
     - 0
     - descriptors walked into the heap by the drain engine
   * - 0x07
     - ``DRAIN_CYCLES``
     - RW
     - 0
     - cycles in which the drain engine was walking a list and the heap had room
   * - 0x08
     - ``LATE_COUNT``
     - RW
     - 0
     - descriptors keyed as late
   * - 0x09
     - ``BEYOND_COUNT``
     - RW
     - 0
     - pushes beyond the horizon
   * - 0x0A
     - ``FRAMES``
     - RO
     - N
     - the frame parameter N
   * - 0x0B
     - ``WALK_FRAME``
     - RO
     - 0
     - walk-ahead frame H, bits 31-s to 0 of the frame number, zero-extended

Counters wrap at 2^32. A write to a RW port register loads the written value.
``DRAIN_COUNT`` divided by ``DRAIN_CYCLES`` over a window gives the drain rate.

``TIME_NOW`` is 0 in the first cycle after a core reset ends and counts every ``clk_core``
cycle from there. The core reset ends on the fourth ``clk_core`` edge after ``rst_core_n``
rises, or the fifth if its synchronizer resolves late. ``STATUS`` reads 0x1F whenever the
block is idle. No read can see bit 4 clear, because the sweep that clears the flow table
holds ``in_ready`` low.

Access rules
~~~~~~~~~~~~

#. A write to ``FRAME_SHIFT`` takes effect only when the whole 32-bit write data lies in 9
   to 14 and no port holds a descriptor. Otherwise it is refused.
#. A port holds a descriptor from the admission of one of its packets until that
   descriptor has been taken on ``deq_data``. ``STATUS`` shows the same condition.
#. A write to a read-only address, to an unmapped address, or to port register 0x00, 0x01,
   0x02, 0x0A or 0x0B is refused. Port registers 0x0C to 0xFF are unmapped.
#. A read of an unmapped address returns 0 and is refused.
#. Each refused access increments ``REFUSE_COUNT`` and has no other effect.
#. A read returns exactly one word on the response stream. A write has no response.

Configuration response stream
-----------------------------

Each configuration read returns one 32-bit word on ``cfg_rsp_data`` with ``cfg_rsp_valid``
high, in the order of the reads on the ingress stream. The word is taken in a cycle in
which ``cfg_rsp_valid`` and ``cfg_rsp_ready`` are both high, and valid and data hold until
then. ``cfg_rsp_ready`` drives the load enable of the output register directly, so a word
is taken exactly once. Five responses can wait in the block, four in the response queue
and one in the output register. While all five wait, a further read holds the ingress
stream.

Resets
------

``rst_core_n`` and ``rst_pp_n`` are asserted asynchronously and released synchronously
inside the block. Both clocks must run while either reset is asserted. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - ``rst_core_n`` alone
     - ``rst_pp_n`` alone
   * - ``in_ready``
     - falls on a ``clk_pp`` edge within 8 ``clk_pp`` cycles of the assertion, stays low
       until the core reset has ended and the flow-table clear has finished (at least 512
       ``clk_core`` cycles)
     - falls at once, asynchronously; low in the first ``clk_pp`` cycle after the release
       and rises within 16 ``clk_pp`` cycles of it
   * - ``cfg_rsp_valid``
     - falls when the response queue is cleared, within 32 ``clk_core`` cycles of the
       assertion. A waiting response can be taken until then. It stays low until a new
       read's response.
     - falls at once; after the release, low until the response of a read sent after it
   * - ``deq_req_ready``
     - low while the core is in reset and in the first cycle after; high again once the
       port has a descriptor in its heap that it may return
     - unaffected
   * - ``deq_valid``
     - low while the core is in reset and in the first cycle after
     - unaffected
   * - state
     - flow table, frame shift, counters, every port's descriptors and the words in both
       stream queues are lost
     - the words in both stream queues are lost, and a read in flight gets no response;
       the flow table, the ports and the dequeue side keep running

A core reset takes effect a few ``clk_core`` cycles after ``rst_core_n`` falls, once the
``clk_pp`` side has stopped taking words. Until then the dequeue side works normally. If
``clk_pp`` is stopped, the core enters reset 16 ``clk_core`` cycles after the assertion.
Words that were taken on ``in_data`` before ``in_ready`` fell may be lost. After a
``clk_pp`` reset the words taken afterwards are processed normally. The packet processor
must resend whatever it needs after either reset.

A request or word offered in the first cycle after a reset ends is not taken, because the
matching ready is low in that cycle. It is taken later, once ready is high, as for any
other transfer.

Requests that meet
------------------

The table gives the outcome wherever two requests meet on one address or resource. Where
it says that the order is free, a checker must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A write to a flow word, then a packet of that flow, at any spacing
     - The packet is stamped with the written value.
   * - A packet, then a write to word 1 of its flow
     - The packet is stamped with the old L, and the write replaces the L that the packet
       left.
   * - A packet, then a read of word 1 of its flow
     - The read returns the L that the packet left.
   * - Back-to-back packets of one flow, one per cycle
     - Each is stamped with the L of the one before.
   * - The scrub of a flow and a packet or write of that flow
     - The scrub acts between two words of the stream. Which two is free.
   * - A ``FRAME_SHIFT`` write while a packet of any port is admitted and not yet taken on
       ``deq_data``
     - The write is refused and counted.
   * - A ``FRAME_SHIFT`` write and the take of the last descriptor on ``deq_data``, in the
       same few cycles
     - The order is free. The write is either refused and counted, or takes effect.
   * - Words after an accepted ``FRAME_SHIFT`` write
     - Every later packet uses the new frame shift.
   * - Two reads
     - Two responses in stream order.
   * - A read of a counter while it increments
     - The read returns the counter's value in one cycle between the read's admission and
       its response. Whether an event in that window is included is free.
   * - A write of a port counter while it increments
     - The written value is loaded. An event in the same cycle is lost, and later events
       count from the written value.
   * - A read of ``DROP_COUNT`` or ``REFUSE_COUNT`` after a dropped word or refused access
     - The read includes every earlier dropped word and refused access of the stream.
   * - A read of a port register after packets to that port
     - The order is free for packets within 48 cycles ahead of the read, and earlier
       packets are included.
   * - Equal deadlines in one port
     - Either order.
   * - A packet and a dequeue request of the same port in the same few cycles
     - The new descriptor can be returned only after it has reached the heap (see Dequeue
       order, exception 6). Before that, the order is free.
   * - A dequeue request while the list of a frame M is walked
     - The request is accepted only against a descriptor that the port may return.
       Descriptors of frame M or later that reach the heap during the walk count only once
       the walk ends or the heap holds 255 descriptors.
   * - Requests on several ports in one cycle
     - Independent. Each port has its own heap and response path.
   * - A packet to a port whose store is full
     - The stream is held at that packet until the port pops a descriptor. Nothing is
       dropped.
