Mirabelle-SCH specification
===========================

Mirabelle-SCH is the egress deadline scheduler of a cell-site backhaul router with four 10
Gb/s uplinks. It stamps each packet descriptor with a deadline computed from its flow's
rate and latency budget, sorts the descriptors of each uplink by deadline, and hands them
to the egress traffic manager on request. It is built in IHP SG13G2 at 115 MHz.

The design has two levels. The top level ``mirabelle_sch`` holds the ingress stream, the
flow table, stamping, dispatch, configuration and the dequeue edge. The port partition
``sch_port`` holds one uplink's descriptor store, frame ring, drain engine and heap. It is
hardened once and placed four times, as ``u_port0`` to ``u_port3``.

What is seen at the ports and in the registers, including the stamping arithmetic and the
dequeue order, is specified in the Mirabelle-SCH interface document. This document gives
the design behind it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 54

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk_core``
     - 8.695 ns (115 MHz)
     - pin, west
     - everything but the write side of the ingress FIFO and the read side of the response
       FIFO
   * - ``clk_pp``
     - 8.0 ns (125 MHz)
     - pin, west
     - the packet-processor side of both asynchronous FIFOs, ``in_ready`` and the response
       output register

The two clocks are asynchronous. Setup uncertainty is 3% of each period (0.261 ns and 0.24
ns), hold uncertainty is 50 ps, and 5% on-chip variation is applied at every corner. In
scan shift both clocks run at 40 ns with 1.2 ns of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Constraints
     - Case analysis
   * - ``func``
     - functional
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - scan shift
     - ``scan_en`` = 1, ``scan_mode`` = 1

Every register is scanned. Scan chains never mix clocks, and no chain ends on the first
stage of a synchronizer. ``scan_en`` drives the test enables of the clock gates, and
``scan_mode`` bypasses the reset synchronizers and the reset handshake.

Clock gates, synchronizers and SRAMs sit behind wrappers: ``sch_clock_gate`` on
``sg13g2_slgcp_1``, ``sch_sync``, ``sch_reset_sync``, and ``sch_sram_64x64``,
``sch_sram_256x64`` and ``sch_sram_2p_512x32``, one for each SRAM shape.

Resets
~~~~~~

``rst_core_n`` and ``rst_pp_n`` are asynchronous and active low. Each domain releases its
reset through a ``sch_reset_sync`` in its own clock. The reset of the partitions is the
top's synchronized core reset. Both clocks run while either reset is asserted.

A reset of one domain never changes a register of the other domain outside that register's
own clock. Admission and stamping therefore never see an input change inside their setup
window. Each domain clears its own half of both FIFOs, on its own clock edge, after a
handshake through synchronizers.

*Core reset.* When ``rst_core_n`` falls, a synchronizer in ``clk_core`` raises a reset
request. The ``clk_pp`` side sees it through its own synchronizer, stops FIFO writes,
drops ``in_ready`` on a ``clk_pp`` edge, and acknowledges. The core's internal reset
asserts when the acknowledge arrives through a ``clk_core`` synchronizer, or 16
``clk_core`` cycles after the request if ``clk_pp`` is stopped. Both halves of both FIFOs
are then cleared, each on its own clock. After ``rst_core_n`` rises, the core leaves
reset, the time base starts from 0, and a sweep writes 0 to both words of all 512 flows in
512 cycles. ``in_ready`` stays low until the sweep has finished.

*Packet-processor reset.* When ``rst_pp_n`` falls, the ``clk_pp`` side resets at once, and
``in_ready`` and ``cfg_rsp_valid`` fall asynchronously, because the packet processor
shares that reset. The core sees the reset through a synchronizer and clears its halves of
both FIFOs on a ``clk_core`` edge. A configuration read in flight across the reset is
dropped by the epoch bit that its response carries. No response to a read sent before the
reset appears after it. The flow table, the partitions and the dequeue side keep running.
``in_ready`` rises once the core side has cleared its halves.

No port accepts a transfer while the logic behind it is in reset. In the first cycle after
a reset ends, the ready outputs of the domain that was reset (``in_ready``, and after a
core reset also ``deq_req_ready``) are low, and so are its valid outputs. The port
behaviour in and after each reset, with its bounds, is given in the Mirabelle-SCH
interface document, section Resets.

Top level
---------

The descriptor stream flows from west to east through these units.

#. *Ingress FIFO.* An asynchronous FIFO of 16 words of 80 bits from ``clk_pp`` to
   ``clk_core``, with Gray pointers and two-stage synchronizers. A word is written to its
   entry one ``clk_pp`` cycle before the write pointer moves past it. No register with an
   asynchronous reset feeds the write pointer or the entries, and the packet-processor
   reset reaches them only through a register without reset, so a word in the pin register
   at the reset is either lost or published whole. The read side of the response FIFO is
   built the same way.
#. *Decode and admission.* Each word is decoded and checked as the interface specifies. A
   packet enters the stamping pipeline only if its port's dispatch FIFO has a free credit.
   Because the credits count the descriptors still in the pipeline, the pipeline never
   stalls once a word has entered it. A configuration read enters only with a free credit
   in the response FIFO, and later words wait until its data is queued. Dropped words are
   counted here.
#. *Flow table.* Two ``RM_IHPSG13_2P_512x32_c2_bm_bist``, word 0 of every flow in one and
   word 1 in the other, each at the flow's address. Port A reads and port B writes.
   Because the macro has no read-during-write protection, every write in flight,
   configuration writes and scrubs included, is forwarded to later words of the same flow,
   and data read from an address written in the same cycle is never used.
#. *Stamping.* The SRAM read is registered, the product length x inverse rate is formed in
   two pipeline stages, and the finish time is computed in one stage whose loop (compare,
   select, add) takes back-to-back packets of one flow at one per cycle using the
   forwarded finish time.
#. *Scrubber.* Every 65,536 cycles a scrub operation enters the pipeline as a bubble and
   moves the last finish time of one flow, in round-robin order.
#. *Dispatch.* One FIFO of 8 entries per port, each entry the 32-bit deadline and the
   40-bit descriptor, then pipeline registers along the spine to the partition. Eight
   credits per port cover the admission-to-dispatch loop of 6 to 8 cycles with ports drawn
   at random.
#. *Configuration.* The registers of the interface, the request and response bus to each
   partition, and the response FIFO, an asynchronous FIFO of 4 words from ``clk_core`` to
   ``clk_pp`` whose entries carry the epoch bit.
#. *Time base.* A 32-bit ``clk_core`` cycle counter, sent registered to the partitions as
   ``time_now``.
#. *Dequeue edge.* Per port, the request register at the east pins, the claim counter that
   drives ``deq_req_ready``, a response FIFO of 4 entries that is bypassed when empty, and
   the east output register, whose load enable ``deq_ready`` drives directly.
#. *Reset control.* The handshake of the section Resets.

The claim counter of each port counts dequeue credits not yet claimed: it adds one for
each ``deq_credit`` pulse of the partition and subtracts one for each accepted request.
``deq_req_ready`` is registered. It is set for the next cycle only when it is low in the
current one, the counter is above zero, and the response FIFO and output register have a
slot for every request accepted and not yet delivered. Because it is never high two cycles
in a row, the counter always knows the outcome of the last ready cycle before it sets
ready again.

Port partition
--------------

The partition takes a pushed descriptor with its deadline, keeps it in the descriptor
store, links it into the list of its coarse frame, walks each frame's list into a binary
heap when the frame is due, and pops the heap's earliest descriptor on request.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - clock and the top's synchronized core reset, synchronized again inside. No
       configuration request may be sent in the first three cycles after the reset's
       release.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - two scan chains; tied low in the RTL and stitched in the flow
   * - ``enq_valid``
     - in
     - 1
     - a descriptor is pushed in this cycle
   * - ``enq_ready``
     - out
     - 1
     - the enqueue buffer has room for at least 3 more words
   * - ``enq_deadline``
     - in
     - 32
     - deadline in cycles
   * - ``enq_data``
     - in
     - 40
     - egress descriptor
   * - ``deq_req_valid``
     - in
     - 1
     - one-cycle pop request, straight from the top's request register
   * - ``deq_valid``
     - out
     - 1
     - one-cycle pulse with the popped descriptor
   * - ``deq_data``
     - out
     - 40
     - popped descriptor
   * - ``deq_credit``
     - out
     - 1
     - one-cycle pulse for each descriptor in the heap that a pop may return, at most one
       per cycle (section Dequeue credits)
   * - ``cfg_req_valid``
     - in
     - 1
     - one-cycle register request, in any cycle
   * - ``cfg_write``
     - in
     - 1
     - the request is a write
   * - ``cfg_addr``
     - in
     - 8
     - port register number
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rsp_valid``
     - out
     - 1
     - one-cycle pulse, exactly 2 cycles after a read request
   * - ``cfg_rdata``
     - out
     - 32
     - read data
   * - ``cfg_frame_shift``
     - in
     - 4
     - frame shift s. It changes only while the port is empty, from the cycle after the
       request that pops the last descriptor.
   * - ``time_now``
     - in
     - 32
     - the top's cycle counter

Every partition input and output is registered at the partition's pins, ``deq_req_valid``
included. Its second register costs one cycle of the dequeue latency (6 cycles, the limit)
and takes the spine wire out of the pop logic, which was the partition's worst placed path
(run 5 in the run records). The partition's ports lie at the east end of its spine-side edge.

``rst_core_n`` enters a ``sch_reset_sync`` of the partition's own, so the partition's
reset tree starts at a local flop and not at a pin across the spine. ``scan_mode``
bypasses it as it does the top's.

Port budgets
~~~~~~~~~~~~

Every partition port is registered at its pin, and the top registers the other end, so
the partition gives 60% of the period (5.217 ns) outside on every spine port, input and
output, with a minimum of 0. ``rst_core_n`` and the scan ports get 40% of their clock's
period outside in every mode: 3.478 ns in ``func`` and 16 ns in ``shift``. The same 40%
holds for the top's scan ports (3.478 ns on ``clk_core``, 3.2 ns on ``clk_pp`` in
``func``).

The implementation flow runs a third mode, ``flow``, which is not signed off. It leaves
``scan_en`` and ``scan_mode`` free, with 40% of the period outside, so that placement and
repair see both the functional and the shift paths. Because the test controls change only
between 40 ns test cycles, they carry a multicycle of 4 for setup and 3 for hold in that
mode only.

The top sends ``enq_valid`` only while ``enq_ready`` is high or for the two cycles after
it falls, the lag of the spine registers, and the partition takes every word on which
``enq_valid`` is high. The top sends a pop request only against a dequeue credit not yet
claimed, and at most one every two cycles. A request therefore never finds an empty heap.

Enqueue buffer and push
~~~~~~~~~~~~~~~~~~~~~~~

The enqueue buffer holds 4 words and releases one push per cycle while the store has a
free entry. A push allocates a store entry, writes the store word, classifies the
descriptor against the current frame and the walk-ahead frame (section Frame ring and
rollover), and either links it into a list or sends it to the heap as a bypass insert.

A push whose frame is at or before H reaches the heap within 35 ``clk_core`` cycles after
the cycle in which its ``enq_valid`` is high, under the assumptions of the 48-cycle bound of
the Mirabelle-SCH interface document, section Dequeue order. The 35 cycles are those 48
less the top's own cycles from the take at its pins to ``enq_valid``, which are at most 13:

#. 2 for the two ``clk_pp`` cycles from the take until the ingress FIFO publishes the write
   pointer, one cycle after its write. A ``clk_pp`` cycle is shorter than a ``clk_core``
   cycle.
#. 1 to the next ``clk_core`` edge, at which the first synchronizer stage samples the
   pointer, and 1 more if it resolves late.
#. 9 ``clk_core`` register stages: the second synchronizer stage, the FIFO's head
   register, five stamping stages, the dispatch FIFO entry and the spine register that
   drives ``enq_valid``.

Free map
~~~~~~~~

A 256-bit map in flops for each store bank, with a find-first allocator that keeps a short
queue of free indices per bank. One allocation and one release can happen in every cycle,
an entry is never handed out twice, and allocation and release never touch the store.

Descriptor store
~~~~~~~~~~~~~~~~

Two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` used as two independent banks. Bit 8 of a store
index selects the bank, bits 7:0 the word. The word is {descriptor[39:0], next[8:0],
fine[14:0]}. Read data is registered in the macro and registered again before use.

In each cycle the store serves at most one read and, in the same cycle, at most one push
write to the other bank. The heap's issue cycles belong to pop reads and the other cycles
to drain reads. A push allocates in the bank that is not read in its write cycle. If that
bank has no free entry, or a push has waited 4 cycles, the push takes the next cycle
whatever the owner of the phase wants. A drain read then slips one cycle, and pop reads
never slip. Pushes therefore never starve, and the drain keeps one read every two cycles
while pushes run.

Frame ring and rollover
~~~~~~~~~~~~~~~~~~~~~~~

The frame shift s (9 to 14) and the frame parameter N (``FRAMES``) define the ring. A
deadline d lies in frame p = d >> s and has the fine deadline d mod 2^s. Frame numbers are
serial numbers on 32-s bits. The partition keeps two frame numbers, both 0 after reset.
The current frame F follows real time and never leads it (F <= ``time_now`` >> s). The
walk-ahead frame H, with F <= H <= F+N-1, is the highest frame that the heap may hold.

The ring holds the lists of frames F to F+N-1 in N slots, each with a head, a count and a
bit of the non-empty mask. A slot pointer marks the slot of F and advances by one, modulo
N, at each rollover. The slot of frame F+k lies k places after it. A slot is not taken as
p mod N, which would break at the wrap of the frame number when N is not a power of two.
The last frame's arrival counter numbers the descriptors that go beyond the horizon. It
restarts at 0 whenever the last frame changes, that is at every rollover. Its numbers run
from 0 to 2^s - 2, and a push beyond the horizon waits in classification while none is
left, so no two descriptors of one last frame share a number. The wait holds the port's
stream like a full store. Because F follows real time during walks, a port that takes one
push per cycle meets it only while F is held behind real time.

A push of deadline d is classified against F and H:

.. list-table::
   :header-rows: 1
   :widths: 26 36 38

   * - Frame p of the deadline
     - Placement
     - Stored fine bits
   * - p > F+N-1
     - list F+N-1, counted in ``BEYOND_COUNT``
     - flag 1, arrival number
   * - H < p <= F+N-1
     - list p
     - flag 0, d mod 2^s
   * - p <= H, heap has room
     - bypass insert with frame max(p, F-N+1)
     - flag 0, d mod 2^s, or 0 when clamped
   * - F <= p <= H, heap full
     - list p
     - flag 0, d mod 2^s
   * - p < F, heap full
     - list F
     - flag 0, 0

A bypass insert whose frame lies more than N-1 frames before F is late and is counted in
``LATE_COUNT``. It takes frame F-N+1 with fine 0. Its clamp is decided against F in the
cycle in which the insert issues, because a rollover while the insert is in flight would
otherwise leave its key below the window. The heap has room when its count plus the inserts
in flight is below 255, or below 254 while a list is walked. An insert counts from its
classification or its walk read, and a pop frees its place at its issue. Every push writes
its word to the store, because the descriptor is needed at the pop. Only a listed push
links it, with next set to the old head of the list.

The stored fine bits are {flag, d mod 2^s} with the bits above zero. The heap key of a
descriptor of frame p is ((p << (s+1)) | fine) mod 2^23. The flag places a descriptor
after every unflagged one of its frame, and the arrival number orders the flagged ones.

*Drain engine.* Whenever a list at or before H is not empty, the engine detaches the
lowest such list M, so that pushes during the walk go to a fresh list,
and walks it into the heap. It reads one store word every two cycles. The read data is
registered, and the next address, with its bank select from next[8], comes from that
register. The key is rebuilt from the list's frame and the 15 stored bits. Bypass inserts
have priority over drain inserts. The walk pauses while the heap has no room.

*Rollover.* F moves to F+1 when real time has passed it ((``time_now`` >> s) > F), list F
is empty, and every key that the port holds in the heap, in the insert register or in a
walk lies in frame F-N+2 or later, so that none falls below the window after the move. The
heap is judged by its root at each issue, together with an insert taken at that issue, so
inserts in flight never hold F. A walk does not hold F either, because its list is
detached and its keys are fixed at the detach. F can pass the walked frame by up to N-1
frames, and a pop waits for the walk by the credit rule (section Dequeue credits). F moves
one frame at a time and never jumps. At a rollover
H becomes max(H, F+1), so the list of the new current frame is walked.

*Walk-ahead.* H moves on its own only when the heap is empty, nothing is in flight to it,
and every list at or before H is empty. If a list is not empty, H jumps to the lowest
non-empty list, which is then walked. A port whose traffic lies ahead of real time
therefore stays work conserving while F waits for real time. If every list is empty, H
falls back to F, so that far descriptors pushed later wait on their lists and leave the
heap's room to urgent ones.

The heap therefore holds frames F-N+1 to F+N-1, fewer than 2N frames. Its keys differ by
less than 2N x 2^(s+1) <= 128 x 2^15 = 2^22, inside the range of the serial compare.
While an old descriptor sits in the heap of a paused port, F stops at the root's frame
plus N-1, and new descriptors go beyond the horizon in arrival order. F can lag real time
but never leads it. A descriptor is therefore late only if its deadline lies more than N-1
frames before the frame of ``time_now``, however far ahead other traffic of the port lies.

When the frame shift changes, which happens only while the port is empty, F and H are
loaded with ``time_now`` >> s.

*Same-cycle cases.* A push, a rollover and a move of H in one cycle are ordered as if the
push came first. A jump of H then takes the pushed descriptor into account, and a push to
the list that is walked next is walked with it. A push to a list in the cycle in which
that list is detached joins the detached list. No descriptor is ever left on a list at or
before H while the heap has room.

Heap
~~~~

``sch_heap`` is a pipelined binary min-heap of 255 nodes in 8 levels. A node is 32 bits,
key[22:0] and store index[8:0]. Levels 0 to 5 (63 nodes) are flops, level 6 (64 nodes) is
32 words of one ``RM_IHPSG13_1P_64x64_c2_bm_bist`` with two sibling nodes to a word, and
level 7 (128 nodes) is all 64 words of the second. One node of a pair is written with the
bit mask. Occupancy is kept per node and the free count per subtree in flops, and an
insert steers to a subtree with room without reading the SRAM. For each pair of level 6
and level 7 the smaller child and its key are also kept in flops (96 pairs of 24 bits,
2,304 flops). Levels 5 and 6 decide from these summaries, and the macro read data only
selects the value that moves up (section One-cycle paths at the slow corner).

Key a is earlier than key b when (a - b) mod 2^23 >= 2^22. One operation issues every two
cycles: insert, pop, or replace, which pops the root and inserts a new node in one pass
and is used when a pop and an insert are both waiting. Pops have priority over inserts. An
operation advances one level per cycle. In its cycle at level L it compares the pair of
level L+1, read at the previous edge, selects, and drives the address of the pair of level
L+2 for the next edge. Its write-back to level L is registered and committed one cycle
later. A level's reads then fall on one parity and its writes on the other, and each macro
sees one read and one write per operation. The operation that follows two cycles behind
takes the pending write-back from that register, matched on node address, into its
compare.

Dequeue credits
~~~~~~~~~~~~~~~

Every descriptor that enters the heap earns one dequeue credit, sent to the top as a
``deq_credit`` pulse, and the top requests a pop only against a credit. Lists are pushed
at the head, so a walk inserts its list newest first. A pop during the walk could
otherwise return a descriptor of the walked frame ahead of an earlier one that the walk
has not reached yet.

While the drain engine walks the list of frame M, the partition therefore holds the credit
of every descriptor that enters the heap with frame M or later, walked or bypassed. A
descriptor of an earlier frame gets its credit at once. The frame is compared by key
against the walk's base key, so the rule stands while F moves during the walk. The held credits are released
when the walk ends, that is when its last descriptor has entered the heap, and as soon as
the heap holds 255 descriptors, so that pops and replaces can go on. Released credits
leave as one pulse per cycle, and a credit earned in the same cycle goes first. Once held
credits have been released for a full heap, inserts of the same walk are held again.

Unless the heap was full before or during the walk, every credited descriptor then has an
earlier key than every held one, and a pop never returns a held descriptor. After a
release for a full heap, a pop can return a descriptor of the walked frame ahead of an
earlier one that the walk has not reached. While credits are held, ``deq_req_ready`` can
stay low with descriptors in the heap, for about two cycles per walked descriptor and at
most until the heap is full.

Dequeue path
~~~~~~~~~~~~

A pop issues at the next issue slot after its request, reads the store at the root's index
in the issue cycle, and drives ``deq_valid`` for one cycle with ``deq_data`` from a
register two cycles after the issue. The store entry is released at the pop.

Registers
~~~~~~~~~

The port registers of the interface. ``CURRENT_FRAME`` (0x02) reads F and ``WALK_FRAME``
(0x0B) reads H. A read answers with ``cfg_rsp_valid`` exactly 2 cycles after the request,
and a write to a counter takes precedence over an increment in the same cycle.

Data formats
------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Item
     - Bits
     - Contents
   * - ingress word
     - 80
     - as in the interface document
   * - flow entry
     - 2 x 32
     - inverse rate (8.12) and budget; last finish time (28.4)
   * - deadline
     - 32
     - ``clk_core`` cycles modulo 2^32, compared as serial numbers
   * - dispatch entry
     - 72
     - deadline[31:0], descriptor[39:0]
   * - store word
     - 64
     - descriptor[39:0], next[8:0], fine[14:0]
   * - heap node
     - 32
     - key[22:0], store index[8:0]

Frame parameter and frame shift
-------------------------------

``FRAMES`` (N) sets the number of lists in the ring and moves the partition's size more
than any other choice, because each frame adds a list head, a count, a mask bit and their
share of the selection logic. The range is 16 to 64. N is 16, the value that brings the
partition nearest the planned 17,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - N
     - Cells
     - Buffers
     - Flops
     - Area incl. macros
   * - 16
     - 39,386
     - 3,012
     - 7,961
     - 960,796 um2
   * - 24
     - 40,339
     - 3,040
     - 8,136
     - 975,553 um2
   * - 32
     - 41,533
     - 3,241
     - 8,299
     - 993,887 um2
   * - 48
     - 43,395
     - 3,395
     - 8,643
     - 1,023,332 um2
   * - 64
     - 45,287
     - 3,576
     - 8,973
     - 1,050,656 um2

Counts are from the partition's synthesis (hierarchical, area mapping, slow corner). No
value comes near 17,000, because the heap alone, with its pair summaries in flops, is
already larger (23,923 cells in this synthesis).

The frame shift s is a register, from 9 to 14, and can change only while every port is
empty. A frame is 2^s cycles and the horizon is N x 2^s cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 18 24 24 24

   * - s
     - Frame
     - Horizon, N = 16
     - Horizon, N = 32
     - Horizon, N = 64
   * - 9
     - 4.45 us
     - 71 us
     - 142 us
     - 285 us
   * - 12
     - 35.6 us
     - 570 us
     - 1.14 ms
     - 2.28 ms
   * - 14
     - 142 us
     - 2.28 ms
     - 4.56 ms
     - 9.12 ms

Deadlines are sorted exactly within a frame once they are in the heap, and by frame across
frames. The frame shift is chosen as the smallest value whose horizon covers the largest
latency budget in use plus the backlog that a flow may build. Deadlines beyond the horizon
still leave in arrival order after the last frame. A short horizon therefore costs
precision and not correctness.

Budgets
-------

Throughput
~~~~~~~~~~

The top takes one descriptor per ``clk_core`` cycle, 115 million per second. Four uplinks
of 64-byte packets at 10 Gb/s need 4 x 14.88 = 59.5 million, which leaves a margin of
1.93. Spread evenly, each port receives 0.25 descriptors per cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Resource of one port
     - Cost per descriptor
     - Capacity per cycle
     - Port limit per cycle
   * - heap operations
     - 1 (replace)
     - 0.5
     - 0.5
   * - store reads (pop and drain)
     - 2 at most
     - 1
     - 0.5
   * - store writes (push)
     - 1
     - 1, other bank
     - 1
   * - drain walk
     - 1 if listed
     - 0.5
     - 0.5

A single port therefore sustains 0.5 descriptors per cycle (57.5 million per second), 3.9
times the 14.88 million packets per second of 64-byte packets at 10 Gb/s. Without replace
a descriptor would cost two heap operations, exactly the heap's rate. Because a push never
waits more than 5 cycles for its store cycle, a port that pops and drains at full rate
still takes pushes at its share of the ingress, and the other ports keep their rate.

Dequeue latency
~~~~~~~~~~~~~~~

The cycle-by-cycle path is given in the interface document, section Dequeue. A request
accepted in cycle c has its descriptor at the pins in cycle c+6 at the latest, which is the
limit. The request passes a register at the top's pins and another at the partition's, and
waits a cycle for the heap's issue slot when it arrives in the wrong phase, so the spine has
no room for a repeater stage. Because requests are accepted at most every two cycles, the heap's pop rate,
back-to-back requests never queue behind each other.

The east edge leaves little time inside the block:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Period less uncertainty
     - Outside
     - Inside
   * - ``deq_req_valid`` to its register
     - 8.434 ns
     - 5.65 ns
     - 2.78 ns
   * - east output register to ``deq_valid``, ``deq_data``
     - 8.434 ns
     - 5.65 ns
     - 2.78 ns
   * - ``deq_ready`` to the output register's load enable
     - 8.434 ns
     - 5.65 ns
     - 2.78 ns
   * - ``cfg_rsp_ready`` to the response register's load enable
     - 7.76 ns
     - 3.6 ns
     - 4.16 ns

One-cycle paths at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.08 V and 125 C the kit's Liberty gives these clock-to-output delays for the read
data, over its slew and load tables.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Clock to output
     - With 5% derate
     - Left of 8.434 ns
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 5.15 to 5.46 ns
     - 5.73 ns
     - 2.70 ns
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 5.15 to 5.46 ns
     - 5.73 ns
     - 2.70 ns
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 6.56 to 6.86 ns
     - 7.20 ns
     - 1.23 ns

SRAM data is used in the cycle in which it appears only at the heap's levels 5 and 6,
where the compare reads the level 6 and level 7 macros. There about 2.7 ns remain for the
forwarding multiplexer, the compare (three keys at once for replace, in parallel), the
select, the wire from the macro's pin row and the next address. Derived with gate delays
of the kit at fanout 2 and 5% derate, the compare on macro data needs 2.89 ns after the
macro's 5.49 ns, against 2.74 ns left into a flop, a slack of -0.15 ns at both levels.
Levels 5 and 6 therefore decide from the pair summaries in flops, and the macro data feeds
only the write-back bypass and the select into the write-back register. Measured at a
placement of the heap alone (placement parasitics, ideal clock), these paths have +1.32 ns
at level 5 and +0.83 ns at level 6. Everywhere else SRAM data is
registered before use: the flow table (1.23 ns to a register by the pins), the drain
engine's pointer chase (the next address and bank select come from the registered word)
and the pop output.

The partition as a whole does not meet timing at placement yet: the worst path (-3.11
ns) runs from a level select of the heap through its fanout and a compare and select
chain about 20 cells deep into the level-5 write-back register (run 4 in ``runs/``).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 36 18 10 36

   * - Macro
     - Size
     - Count
     - Use
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77 um
     - 2
     - flow table, top spine
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78 um
     - 2 per port
     - descriptor store banks
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36 um
     - 2 per port
     - heap levels 6 and 7

There are 18 macros in all. The single-port 512x64 shape, which the kit's new memory
release withdraws, is used nowhere. The kit set-up is generated from the installed kit at
build time without that shape, and the build fails if any netlist, LEF or Liberty file
that it reads names it. Every SRAM has ``A_DLY`` (and ``B_DLY``) tied to 1 and its BIST
inputs tied off.

Floorplan and clocking
----------------------

Sizes
~~~~~

Cell areas come from the kit. A scan flop is 63.5 to 68.9 um2. Counts are from synthesis
at FRAMES 16 and include buffers. Cell areas are placed standard cells after scan
replacement and repair (run 4 in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Partition
     - Top's own
     - Whole
   * - flops
     - 7,961
     - 6,552
     - 38,396
   * - cells
     - 39,386
     - 20,316
     - 177,900
   * - cell area
     - 859,449 um2
     - 621,818 um2
     - 4.06 mm2
   * - macro area
     - 287,339 um2
     - 301,329 um2
     - 1.45 mm2
   * - outline
     - 2,212.32 x 926.10 um
     - spine
     - 4,504.64 x 2,308.00 um

The plan's estimates (17,000 cells, 4,000 flops and 380,000 um2 per partition, an outline
of 1,760 x 700 um and a die of 3,600 x 1,800 um) no longer hold. In the plan's outline the
synthesized partition stops global placement at 106% utilization. Both levels' outlines are
therefore derived by the flow from the synthesized cells, at a starting utilization of 52%.
The partition's figures below are those of the RTL at freeze; the top's are those of the RTL
of 6280ea4, whose two new registers in the stamp grew the spine by one pair of rows (floorplan
of run 17, ``FLW-0942``).

The partition (``flow/tcl/sch_port_outline.tcl``):

#. Cell area, with every flop counted at the area of its scan twin: 841,882 um2.
#. Divided by the utilization of 52%: 1,619,004 um2.
#. Plus the macros (287,339 um2) and their keep-outs, 10 um at each end and 40 um in front
   of the pin row (136,042 um2): 2,042,385 um2.
#. The die is two partitions and a 40 um channel across, with 20 um margins, and two
   partitions, the spine and 20 um margins up. With a partition width of W = 2H + 360 the
   die is about 2:1 for any spine near 360 um.
#. H = (-360 + sqrt(360^2 + 8 x 2,042,385)) / 4 = 924.5 um, rounded up to whole rows of
   3.78 um: 926.10 um. W = 2H + 360 on the 0.48 um grid: 2,212.32 um.

The top (``flow/tcl/mirabelle_sch_outline.tcl``):

#. The top's own cells, flops at their scan twins' area: 554,907 um2, which at 52% need
   1,067,129 um2 of free rows.
#. The two flow-table macros (301,300 um2) with their keep-outs of 10 um at the ends and
   40 um above and below take 422,969 um2 of the spine.
#. The partitions keep 40 um free in front of their spine-side edges, on both sides of the
   spine. The core is 2W + 40 = 4,464.64 um wide, so the spine is
   (1,067,129 + 422,969) / 4,464.64 + 2 x 40 = 413.8 um, rounded up to whole rows: 415.80 um.

The die is 4,504.64 x 2,308.00 um (1.95:1), with a core of 4,464.64 x 2,268.00 um. The 20 um
margin inside the die edge is kept for the top's power ring.

* A horizontal spine of top logic, 415.80 um high, runs the full width through the middle.
* Two partitions lie above the spine in orientation R0 and two below it mirrored (MX). The
  plain channel between the two of a row is 40 um, and the partitions abut the core edge.
* Both outlines are set again from the synthesized area whenever the RTL changes.

Partition
~~~~~~~~~

All four macros of a partition are 784.48 um wide. Each pair side by side takes 1,571.84 um
with a 2.88 um gap, which keeps the p-well between the two macros' n-wells at the kit's
1.8 um, and leaves about 640 um of the 2,212.32 um width.

* The two 64x64 macros lie side by side along the partition's outer edge, both with their
  pin rows towards the heap logic. All their signal pins are on one edge, on Metal2.
  Because they block Metal1 to Metal4 and partition signals stop at Metal5, nothing inside
  the partition can route over them, and a stacked pair could not face the logic.
* The two 256x64 macros lie side by side along the spine-side edge, at its west end, pins
  inward. The partition's 236 signal ports lie on that edge from 20 um past the store pair to 10
  um short of the corner (1,593 to 2,202 um), on Metal2 and Metal4.
* Between the two rows, 926.10 - 64.36 - 118.78 = 743 um of rows hold the heap flops by the
  64x64 pins, the store logic by the 256x64 pins, and the frame ring, drain and enqueue
  logic towards the ports.

Top
~~~

* The two flow-table macros lie in the west half of the spine, pins towards the spine's
  logic row. Ingress, stamping and configuration sit at its west end, the dispatch
  registers along it, and the dequeue edge at its east end.
* The partitions' ports lie at the east end of their spine-side edges, where the west
  pair's ports clear the flow-table macros.
* West-edge pins lie within the span of the spine. East-edge pins lie within the span of
  the spine or along the east partitions' edges, with routes in the plain channel.

Layers, power and clock
~~~~~~~~~~~~~~~~~~~~~~~

Partitions route signals on Metal1 to Metal5, with Metal5 straps over their SRAMs crossing
the macros' Metal4 supply pins and a TopMetal1 grid whose pins the top joins from
TopMetal2. The top routes signals up to TopMetal1 and carries its power on TopMetal2.
Static IR drop is limited to 3% per rail, split as 1.5% in each partition's grid and 1.5%
in the top's grid, because the drops of the two levels add.

The top's ``clk_core`` runs on a trunk of ``sg13g2_buf_16`` from a root buffer at its pin
(``flow/tcl/mirabelle_sch_trunk.tcl``, ahead of the tree builder). A feed along the strip
under the flow table, with a buffer at most every 550 um, reaches the partitions' clock
pins, each of which hangs on a ``sg13g2_buf_8`` of its own. From the feed's node nearest
the middle of the spine, a balanced binary tree reaches eight sections of the spine. Each
section has one tap for its registers and the flow-table macros, from which the tree
builder grows the leaves (``clock_tree_synthesis -clk_nets``), and the section's clock
gates are placed at the middle of their registers and fed by eights from buffers of their
own. After the tree, every tap is padded by buffers to the latest middle arrival of its
clock (``flow/tcl/mirabelle_sch_trunk_taps.tcl``), except that a tap far behind the others
is moved up the trunk first. The partition's views carry the middle of its register
insertion from its clock pin at the slow corner (``sch_port_insertion.txt``, written with
the slow model). The top's registers are then delayed at the root of their tree until
their middle arrival is that of the registers behind the latest partition pin, and each
earlier partition pin is delayed to the top registers' middle arrival less that insertion
(``flow/tcl/partition_clock_pins.tcl``). The placement estimate reads each 450 um section of
the trunk's feed 0.02 to 0.03 ns slower than the global route, which put the east pins, nine
sections out, 0.24 ns early at sign-off in run 27, so before global routing the top routes
once and sets each pin again on the global route's parasitics, adding a delay buffer to a
pin more than 0.06 ns early and taking the one nearest the trunk from a pin more than
0.08 ns late (``flow/tcl/partition_clock_pins_routed.tcl``). The east partitions' pins lie
about 4 mm from the clock port, which sets the top's insertion.

*Clock budgets.* At the slow corner, over the standard-cell registers of both levels timed
flat (``make flat-timing``, ``scripts/flat_timing/budgets.py``; the SRAMs' clock pins are
early on purpose and stay out):

- the latest ``clk_core`` arrival is at most 5.0 ns: the feed to the east partitions' pins,
  about 4 mm from the clock port, takes about 2.3 ns, and the partition's own tree 2.2 to
  2.7 ns beyond its pin;
- the arrivals spread over at most 0.870 ns, 10% of the period;
- the middles of the two levels' arrivals differ by at most the setup uncertainty, 0.261 ns.

These are measured flat, with both levels' netlists and sign-off's parasitics, because a sum
of the two levels counts the partition SDC's driving cell on top of the top's driver of the
pin: in run 23 such a sum, then made by ``make targets``, put a partition register at
4.835 ns where flat timing read none after 4.652 ns. ``make targets`` reports the top tree's
delay to the partition pins. ``clk_pp`` drives only the
west-edge FIFO halves, ``in_ready``, the response register and the reset handshake. It has
a root buffer at its pin, one tap for its free registers and buffers of their own for its
clock gates. In the partition, the clock pins of the heap's two 64x64 macros are
taken from the tree ahead of the delay buffers that would balance them against the
registers, about 1 ns earlier. Their reads into the heap's stage registers gain that time,
and their inputs lose it. In run 12 the worst input, ``A_MEN`` of level 6, kept 0.39 ns of
setup slack at the slow corner. Flat timing also reports the insertion over all of
``clk_core``'s clock pins, the SRAMs' included: in run 23 it was 3.01 to 4.65 ns at the
slow corner.

Verification
------------

The specification and the reference model define the behaviour that one self-checking
top-level testbench checks. The testbench is written from the specification, independently
of the RTL. Every partition is tested where it stands, in all four copies.

*Reference model.* ``model/`` is a Python model, from this specification, of the stamping
arithmetic, the ingress decode and drop rules, the register map, and each partition at
transaction level with explicit cycle numbers: frame ring, push classification, drain
walk, rollover and walk-ahead, the heap and the dequeue credits. Its own checks stop a run
when a heap key leaves the window of frames F-N+1 to F+N-1 or the keys spread over 2^22.
``python3 -m pytest -q tests/model`` runs its tests, which include the worked examples of
the interface document and every failing case of the Mirabelle-SCH design review that the
model can express.

*Testbench.* ``tb/mirabelle_sch_tb.sv`` runs in Verilator with one run per plusarg. Every
run checks conservation (every descriptor out exactly once, by a sequence number in the
descriptor), per-port deadline order with the exceptions of the interface document, the
handshake rules, the dequeue latency and the registers it reads.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Coverage
   * - ``+test=workload``
     - sustained saturated traffic with random ports, every port with a full heap, a long
       frame draining with pushes running; prints the figures below and gives the activity
       for power
   * - ``+test=traffic``
     - normal traffic on all four ports with random gaps and stalls on every interface
   * - ``+test=stamp``
     - back-to-back packets of one flow, last finish time read back, start, clamp
   * - ``+test=config``
     - configuration racing packets, forwarding, response order, refused writes, counters
   * - ``+test=reset_core``
     - ``rst_core_n`` alone in mid-traffic, then an access in the first cycle after it
   * - ``+test=reset_pp``
     - ``rst_pp_n`` alone in mid-traffic, then an access in the first cycle after it
   * - ``+test=store_full``
     - one port paused until its store fills, heap full with a current list behind it
   * - ``+test=heap``
     - heap operations two cycles apart, request bursts, one-entry heap
   * - ``+test=frames``
     - early walk-ahead, a burst beyond the horizon, a mid-frame arrival, a long walk, with
       requests on every allowed cycle while lists are walked
   * - ``+test=paused``
     - rollover held behind an old descriptor, a paused port with a full heap across more
       than N frames
   * - ``+test=backpressure``
     - ``deq_ready`` and ``cfg_rsp_ready`` held low and toggling
   * - ``+test=bank_conflict``
     - a port popping and draining at full rate while the other ports take one descriptor
       per cycle

The workload run prints these lines, which the sign-off limits bound.

.. list-table::
   :header-rows: 1
   :widths: 28 52 10 10

   * - Figure
     - Meaning
     - Bound
     - Measured
   * - ``FIGURE ingress_per_cycle``
     - descriptors accepted per ``clk_core`` cycle over at least 20,000 cycles of
       saturated ingress with ports drawn at random
     - >= 1.0
     - 1.000
   * - ``FIGURE heap_ops_per_cycle``
     - heap operations per cycle at a saturated port, the lowest of the four, while every
       port has a full heap and requests on every allowed cycle
     - >= 0.5
     - 0.500
   * - ``FIGURE drain_per_cycle``
     - descriptors walked per cycle while a frame of at least 128 descriptors drains into
       a heap with room and pushes run
     - >= 0.5
     - 0.500
   * - ``FIGURE deq_latency_max``
     - cycles from an accepted request at the pins to its descriptor at the pins, worst in
       the run
     - <= 6
     - 6

A figure that cannot be seen at the pins is read from the block's own counters over the
configuration stream. The measured figures are from the frozen RTL (commit 91551bd), on
which all 12 runs pass (``signoff run signoff/mirabelle_sch.toml --only bench``).

*Sign-off.* ``signoff run`` is configured for ``sch_port`` and for ``mirabelle_sch`` in
``signoff/``. It checks the testbench on the RTL and on the netlists, coverage, mutants,
equivalence, clock-domain crossings, timing in both modes at the slow and fast corners,
port budgets, electrical rules, placement, routing, the power grid, IR drop, DRC and LVS.
The project's own scripts cover a scan shift simulation through every chain
(``scripts/scan_shift``), a four-state simulation in Icarus in which no control output is
unknown from reset through the first traffic (``scripts/four_state``), flat timing of the
whole hierarchy with both levels' netlists and parasitics (``scripts/flat_timing``), and
the targets that the command does not measure (``scripts/targets``). ``make signoff`` runs
them all after building both levels to GDS. Results are recorded in ``runs/``.

*Closure.* Each level's timing ECO and the trim round after it are timed on sign-off's own
extraction of the layout that they start from, read back per corner. A net that the ECO
adds, splits or moves has no extraction of its own, so the ECO legalises its cells,
estimates every such net from the placement, repairs once more on that estimate and reports
it as its result. That estimate must agree with sign-off's extraction of the ECO's routed
result within 0.15 ns, the ECO's setup margin, and the trim's estimate within its own setup
margin, 0.05 ns. The flow's global-route estimate must agree with sign-off's extraction of
the routed level before its ECO within 0.3 ns, the setup margin to which the flow repairs
at placement, after the tree and at global routing, so that a path repaired to that margin
does not fail at sign-off. A run whose difference is larger is recorded as a miss. Every
stage reads the per-layer RC fitted to sign-off's extraction (``runs/12_rc_fit.rst``) in
place of the platform's, and the tree step repairs design rules after the tree
(``runs/13_clock_gate_enables.rst``). In runs 23 and 24 the top's global route read +0.303 ns
against -0.189 ns at sign-off before its ECO, a miss. Most of it lay on one scan-chain hop of
1,030 um that loaded a functional register output. Every top scan hop over 200 um now leaves
its flop through a buffer of its own, and in run 25 the global route read +0.327 ns against
+0.237 ns (``runs/16_run24.rst``).

RTL freeze
----------

The RTL is frozen at commit 91551bd. Both levels' outlines and the die above are derived
from its synthesis. A later RTL change needs a reason from a sign-off report, a review
finding or a failing test, named in its commit.

Changes after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Commit
     - Change
     - Reason
   * - 7d00d8a
     - The clock gates of the frame ring's list counts and of the partition's event counters
       are open while the partition's reset is asserted.
     - The top's gate simulation of run 11 failed 11 of 12 tests from random start seed 3.
       A port reset that powers up asserted has no falling edge, so a simulator never
       cleared the registers behind those closed gates (a real asynchronous clear acts on
       the level).
   * - eb57f4e
     - The frame ring no longer keeps a register of N shifted by the frame shift. A descriptor
       is beyond the horizon when its frame offset is N or more.
     - The partition's ``rtl`` check of runs 11 and 12 listed 37 registers, every one of which
       reads that register. Synthesis had merged four of its bits with four equal bits of
       the late limit, so the final netlist lacked the register that the check looked for.
   * - 6280ea4
     - The stamp's finish-time loop decides its three ranges (start from L, clamp, scrub) from
       the sign bits of sums, with two new 32-bit registers in the stage before that hold
       (cost - a) - 2^30 - 1 and a - 2^30 - 1. The arithmetic of section Deadline stamping of
       the interface is unchanged; ``make stamp-ranges`` proves the new range tests equal to
       its ranges for every input.
     - The top's sign-off of run 16 failed setup by 0.395 ns at 28 endpoints, from
       ``u_stamp/read_data`` to ``u_stamp/delta5``: 2.2 ns of the path reduced (finish - a)
       across 30 bits after the sum, and 1.8 ns spread the clamp to the 59 bits of finish and
       delta that it selects.
   * - b15aaee
     - A rollover waits neither for an idle drain engine nor for an issue without an insert.
       It waits only while a key of the heap (its root at each issue, with an insert taken
       there), of the insert register or of a walk lies before frame F-N+2. The credit hold
       of a walk compares frames by key.
     - Under steady beyond-horizon traffic the engine walked list F+N-1 again and again and
       F stopped, so later pushes shared one saturated arrival number (in the beyond flood of
       ``+test=frames`` port 0 returned descriptor 1629 after rank 1687). With steady
       inserts of the current frame, F stayed 29 to 319 cycles after each boundary in the
       unit test ``steady_rollover``.
   * - b15aaee
     - The last frame's arrival numbers run from 0 to 2^s - 2, and a push beyond the horizon
       waits in classification while none is left.
     - The counter saturated at 2^s - 1, and every later push of the frame took that
       number, so they left in any order (in the unit test ``beyond_steady`` a descriptor
       pushed in cycle 1575 left before one pushed in cycle 1042).
   * - b15aaee
     - The ingress FIFO's pin register has no asynchronous reset. The reset is sampled into
       a register without reset that alone moves the write pointer, a cycle after the entry
       is written, and the Gray pointer changes only on a write. The response FIFO's read
       pointer and load follow registers without the asynchronous reset in the same way.
     - A ``rst_pp_n`` assertion 50 ps before a ``clk_pp`` edge cleared the pin register's
       valid inside the setup window of the unreset write pointer, whose capture of 31 for
       24 and 23 (deposited by ``make test-replay``) made a port deliver a descriptor twice.
       The crossing's reason, reads only below a true write pointer, did not hold.
