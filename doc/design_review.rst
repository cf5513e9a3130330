Mirabelle-SCH design review
===========================

The architecture was reviewed twice against the requirements. Each finding came with a
concrete failing case. The table keeps the
result: rows 1 to 18 are the first review, rows S1 to S6 the second, which changed the
architecture. Rows M1 and M2 were found with the reference model after the second review, and rows C1 to
C6 in the closure of run 18, row C7 in run 19, row C8 in run 21, row C9 in run 22 and row C10 in
run 24.
Testbench runs are named by their plusargs, model tests by their name in ``tests/model``.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Two heap operations two cycles apart: the second reads a level before the first has
       written it, so one pop returns an entry twice and loses another.
     - serious
     - One level per cycle. Each level's write-back is registered and committed one cycle
       later, and the next operation takes it from that register by node address.
     - ``+test=heap``; ``tests/unit/heap``; run 4 in ``runs/``
   * - 2
     - Requests accepted every cycle outrun pops every two cycles: the fourth of a burst
       takes 7 to 8 cycles, and with one entry left a request waits without bound.
     - serious
     - ``deq_req_ready`` is never high two cycles in a row, so each ready cycle's request
       is counted as a claim before ready rises again. The response FIFO is bypassed when
       empty. Latency is at most 6 cycles.
     - ``+test=heap``; ``FIGURE deq_latency_max`` in ``+test=workload``
   * - 3
     - A descriptor pushed to the current frame after its walk is never walked, and the
       port idles while holding it.
     - serious
     - The drain engine walks the lowest non-empty list at or before the walk-ahead frame
       whenever the heap has room. Descriptors at or before that frame go straight to the
       heap.
     - ``+test=frames``; ``test_low_budget_descriptor_mid_frame_reaches_the_heap``
   * - 4
     - Time-based rollover leaves a list that takes longer than a frame to walk half
       walked, stranding its descriptors and store entries.
     - serious
     - A walk detaches its list from the ring and keeps its own base key, so a rollover
       strands nothing. Rollover waits only while a key of the heap, the insert register or
       the walk would fall below the window, and the credit rule compares frames by key.
     - ``+test=frames``, ``+test=paused``;
       ``test_walk_longer_than_a_frame_strands_nothing``,
       ``test_paused_port_with_a_full_heap_across_more_than_frames``; unit test
       ``steady_rollover`` in ``tests/unit/port``
   * - 5
     - Push writes that take priority over drain reads bring the drain to 0.43 per cycle.
     - serious
     - Fixed store phases: pop reads in the heap's issue cycles, drain reads in the
       others. Pushes write the other bank (row S3).
     - ``FIGURE drain_per_cycle`` in ``+test=workload``; ``+test=bank_conflict``
   * - 6
     - Four dispatch credits per port give 0.987 descriptors per cycle with random ports.
     - serious
     - Eight entries and credits per port.
     - ``FIGURE ingress_per_cycle`` in ``+test=workload``
   * - 7
     - A reset of one domain alone lets ``in_ready`` accept words into a FIFO whose reader
       is in reset, or makes the reader see stale words. A read in flight returns to a
       packet processor that no longer expects it.
     - serious
     - Both halves of each FIFO are cleared together after a reset of either domain, each
       in its own clock (row S5), and responses carry an epoch bit.
     - ``+test=reset_core``, ``+test=reset_pp``
   * - 8
     - One port that is not dequeued fills its store in about 2,064 cycles and then holds
       the other ports and all configuration.
     - serious
     - Kept, because dropping would leak the packet buffer and the interface has no path
       to return it. The hold is specified, and the integrator keeps each port within 512
       outstanding descriptors.
     - ``+test=store_full``
   * - 9
     - A stacked pair of 64x64 macros cannot face the heap logic, so about 108 nets of the
       one-cycle compare detour about 890 um.
     - serious
     - The 64x64 pair lies side by side along the outer edge (1,569 um), both pin rows
       towards the heap logic. Levels 5 and 6 decide from pair summaries in flops, so the
       macro data feeds only the select (+1.32 and +0.83 ns at a placement of the heap).
     - ``scripts/check_floorplan.tcl`` (``make -f flow/Makefile
       floorplan-check-sch_port``), which checks orientation and pin side of every macro;
       ``flow/check_level.sh``; run 4 in ``runs/``
   * - 10
     - The ceilings of 34,000 and 24,000 cells are twice the estimates.
     - serious
     - The specification's limits plan 17,000 cells for the partition and 12,000 for the
       top, which ``size`` allows 1.5 times (25,500 and 18,000 logic cells, buffers and
       ties aside). Both levels miss them. Run 26 measured 37,052 logic cells in the
       partition and 19,290 in the top (40,244 and 20,609 synthesized). The heap with its
       pair summaries in flops is about 24,000 cells on its own, and ``FRAMES`` is 16, the
       value nearest 17,000 cells. The misses stand in ``signoff/pending``.
     - ``runs/frames_sweep.rst``, the run table in ``runs/index.rst``, and ``size`` in
       each level's whole sign-off, under its pending row
   * - 11
     - A deadline beyond the horizon kept its own low bits and could leave ahead of an
       earlier deadline in the last frame.
     - minor
     - A flag bit sorts such descriptors after the last frame, with their arrival number
       below it (row S4).
     - ``+test=frames``; ``test_beyond_horizon_sorts_after_the_last_frame``
   * - 12
     - Costs truncated to whole cycles run a 64-byte 10 Gb/s flow 18% early.
     - minor
     - The finish time keeps four fractional bits (28.4), with the clamp and scrub
       rescaled.
     - ``+test=stamp``; ``test_cost_of_64_bytes_at_10g``,
       ``test_back_to_back_packets_use_the_last_finish_time``
   * - 13
     - A push to a list in the cycle that it is detached, and two allocations from a group
       with one free entry, were left open.
     - minor
     - The push joins the detached list, and the allocator never hands out an entry twice.
     - ``+test=traffic``, ``+test=store_full``;
       ``test_push_in_the_walk_ahead_cycle_is_walked_with_its_list``,
       ``test_random_traffic_conserves_and_orders``
   * - 14
     - An ingress FIFO of 8 words gives 0.913 words per cycle once a register is added on
       either side.
     - minor
     - 16 words with two-stage synchronizers.
     - ``FIGURE ingress_per_cycle`` in ``+test=workload``
   * - 15
     - The outline had no margin for the power ring or the channels.
     - minor
     - A 20 um ring margin and a 40 um channel. The outline is derived from the
       synthesized area at 52%, 2,212.32 x 926.10 um per partition and a die of 4,504.64 x
       2,304.22 um at FRAMES 16 (4,504.64 x 2,308.00 um since the stamp change of 6280ea4).
     - ``scripts/check_floorplan.tcl`` (``make -f flow/Makefile
       floorplan-check-sch_port floorplan-check-mirabelle_sch``); ``runs/01_plan_outline.rst``
   * - 16
     - A scan-shift port budget was locked with no source in the requirements.
     - minor
     - Removed from the locked limits. The specification sets 16 ns in scan shift.
     - ``signoff`` timing in mode ``shift``
   * - 17
     - ``heap_ops_per_cycle`` cannot reach 0.5 in an evenly spread run.
     - minor
     - Measured in a phase in which every port has a full heap and requests on every
       allowed cycle.
     - ``FIGURE heap_ops_per_cycle`` in ``+test=workload``
   * - 18
     - The single-port throughput margin was misstated.
     - minor
     - Corrected. With the two store banks one port sustains 0.5 descriptors per cycle,
       3.9 times the packet rate of a 10 Gb/s uplink.
     - none, a figure of the specification
   * - S1
     - After an early rollover to a far frame, earlier deadlines that follow all get that
       frame with fine deadline zero and leave in any order.
     - serious
     - The current frame no longer jumps. A separate walk-ahead frame H jumps to the far
       list instead, and a push at or before H goes straight to the heap with its own key
       (row M2). The earlier deadlines leave first, in deadline order.
     - ``+test=frames``; ``test_early_walk_ahead_keeps_earlier_deadlines_in_order``
   * - S2
     - A paused port lets real time carry the current frame on, so after 2^22 cycles new
       keys wrap past an old one in the heap and the heap order breaks.
     - serious
     - Rollover holds while it would put the current frame more than N-1 frames past the
       root's. New descriptors then go beyond the horizon.
     - ``+test=paused``; ``test_rollover_holds_at_root_frame_plus_frames_minus_one``
   * - S3
     - Pops and drain use every store cycle of a busy port, so its pushes stop and it
       holds the whole ingress for hundreds of cycles.
     - serious
     - The store becomes two 256x64 banks. A push writes the bank not being read and takes
       a cycle by force after waiting 4.
     - ``+test=bank_conflict``; ``FIGURE drain_per_cycle``
   * - S4
     - Descriptors of one flow beyond the horizon share one key and leave newest first.
     - serious
     - Frame shift limited to 9 to 14. The freed fine bit flags a descriptor beyond the
       horizon, with its arrival number below the flag. The walk of that list holds its
       credits (row M1), so paced requests see the burst in arrival order too.
     - ``+test=frames``; ``test_burst_beyond_the_horizon_leaves_in_arrival_order``, with
       requests every two cycles that do not wait for the walk; ``+test=frames`` ends
       with a beyond-horizon flood at one port with s = 9; unit tests ``beyond_steady`` and
       ``beyond_numbers`` in ``tests/unit/port``
   * - S5
     - A reset of one domain clears registers of the other asynchronously, so a credit can
       leak on a ``clk_core`` edge and ``in_ready`` can fall while it is sampled.
     - serious
     - Each domain clears its own FIFO halves on its own edge after a handshake through
       synchronizers. The ``clk_pp`` registers that cross to the core take the
       packet-processor reset only through a register without reset.
     - ``+test=reset_core``, ``+test=reset_pp``; ``make test-replay``, which deposits a
       mixed write pointer at a reset inside its setup window; ``signoff`` clock-domain
       crossings
   * - S6
     - A registered ``deq_ready`` takes a descriptor twice, or valid falls before it is
       taken. ``cfg_rsp_ready`` has the same fault.
     - serious
     - ``deq_ready`` and ``cfg_rsp_ready`` drive their output registers' load enables
       directly, with 2.78 ns and 4.16 ns inside the block.
     - ``+test=backpressure``; ``signoff`` port budgets
   * - M1
     - A pop during a walk returns what the walk has reached, and the walk inserts its list
       newest first. A traffic manager that requests faster than the walk gets a flow's
       later packet before its earlier one, both beyond the horizon and within a frame.
     - serious
     - While the list of a frame M is walked, the credits of descriptors entering the heap
       with frame M or later are held until the walk ends or the heap is full, then
       released one per cycle. Earlier frames are credited at once.
     - ``+test=frames``; ``test_pops_wait_for_the_walk_of_their_frame``,
       ``test_paced_dequeue_never_overtakes_an_earlier_deadline``,
       ``test_full_heap_releases_the_held_credits_during_a_walk``
   * - M2
     - With a few deadlines beyond the horizon, each early rollover moves the current frame
       to a far list, and it ends up more than N-1 frames ahead of real time. Urgent
       descriptors after that are clamped as late and lose their order. In paced traffic
       with 2% to 5% of deadlines beyond the horizon, 62% to 97% of the pushes were
       clamped although they were not late by real time.
     - serious
     - The current frame F moves only with real time, one frame at a time. Early walks use
       the walk-ahead frame H (``WALK_FRAME``), which jumps to the lowest non-empty list
       when the heap is empty and falls back to F when every list is empty. A push at or
       before H goes to the heap. Heap frames stay within F-N+1 to F+N-1.
     - ``+test=frames``;
       ``test_far_deadlines_leave_the_current_frame_at_real_time``,
       ``test_paced_dequeue_never_overtakes_an_earlier_deadline``,
       ``test_walk_frame_falls_back_to_the_current_frame``,
       ``test_rollover_holds_at_root_frame_plus_frames_minus_one``,
       ``test_key_window_check_fails_on_a_key_outside_the_window``
   * - C1
     - The flow's estimates disagree with sign-off's. On run 17's routed top, global routing
       read +0.074 ns and sign-off -1.425 ns, and the ECO estimated the partition at
       -0.602 ns against -0.133 ns at sign-off, so repair worked on the wrong paths.
     - serious
     - An ECO session that reads sign-off's extraction agrees with it exactly. The nets that
       the ECO adds, splits or moves have no extraction, so it legalises its cells,
       estimates every such net from the placement, clock nets too, repairs once more on
       that estimate and reports it. That estimate must agree with sign-off's extraction of
       the ECO's routed result within 0.15 ns, the ECO's setup margin. A trim round after
       the ECO times its routed result on sign-off's extraction, and its estimate must agree
       within 0.05 ns. Every stage reads the per-layer RC fitted to sign-off's extraction in
       place of the platform's, and the tree step repairs design rules after the tree (row
       C8). The global-route estimate must agree with sign-off's extraction before the ECO
       within 0.3 ns, the repair's setup margin.
     - run 18 (``runs/10_run18.rst``): trim estimate within 25 ps at both levels; fit in
       ``runs/12_rc_fit.rst``; run 21 (``runs/14_run21.rst``): global route +0.240 and
       +0.216 ns against +0.080 and +0.235 ns at sign-off (partition, top); run 22
       (``runs/15_run22.rst``): ECO estimate +0.323 and +0.170 ns against +0.323 and
       +0.252 ns at sign-off (partition in run 22, top in run 23); run 24 from an empty
       folder (``runs/16_run24.rst``) repeats these figures; the top's global route in runs
       23 and 24 read +0.303 ns against -0.189 ns, a listed miss whose cause is row C10
   * - C2
     - The top's tree balanced each partition's clock pin like any sink, and the
       partition's own 1.7 to 2.8 ns of insertion came on top. Flat timing read
       ``clk_core`` insertion of 3.48 to 5.52 ns over both levels and missed hold by
       0.048 ns.
     - serious
     - ``clk_core`` runs on a trunk of ``buf_16`` along the spine, with one tap for each
       of eight sections and buffers of their own for the clock gates, placed beside their
       registers (``flow/tcl/mirabelle_sch_trunk.tcl``). The tree builder grows the leaves
       from the taps, every tap is padded to its clock's latest middle arrival, and each
       partition's clock pin is set after the tree by the partition's register insertion,
       which its views carry, so that the middles of both levels' register arrivals agree.
       Before global routing the pins are set again on the global route's parasitics
       (``flow/tcl/partition_clock_pins_routed.tcl``), since the placement estimate reads
       the trunk's feed slower than the route and left the east pins 0.24 ns early in run 27.
       ``clk_pp`` has a root, a register tap and gate taps.
     - run 18: cross-level difference 0.044 ns against 0.261 ns (``make targets``), flat
       timing met in both modes at both corners; run 23 (``runs/15_run22.rst``): top
       registers 4.26 to 4.52 ns after the tree against 5.15 to 6.26 ns, 66 hold buffers
       against 1,255, flat insertion 3.01 to 4.65 ns against 3.89 to 5.74 ns; ``make
       targets`` read the middles 0.285 ns apart, by a sum that counted the partition SDC's
       driving cell on top of the top's pin driver; run 24 (``runs/16_run24.rst``), flat
       and held to the specification's clock budgets: latest register 4.652 ns (at most
       5.0), spread 0.704 ns (at most 0.870), middles 0.072 ns apart (at most 0.261); run 27
       (``runs/18_run27.rst``): spread 0.919 ns, a miss, with the pins 2.007 to 2.450 ns at
       sign-off against 2.224 to 2.427 ns estimated; run 28 (``runs/19_run28.rst``): pins set again on the global route, 2.161 to 2.231 ns at sign-off,
       spread 0.572 ns, middles 0.169 ns apart
   * - C3
     - The ingress FIFO spreads over 2.2 mm of the spine, and its read path carried the
       top's worst endpoints.
     - minor
     - Global placement is timing-driven. Placement by region is not done, because the
       placer charges the core's whole area without rows (8.96 mm2) to every fence, so each
       fence's target density is negative (GPL-0302) and placement diverges at its first
       step (GPL-0304), at any fill and with the partitions and the table hidden from it.
       Units gathered into their regions as a seed were spread again, and placed slack fell
       from +0.451 to +0.102 ns. A second placement from the core's centre levelled the
       spine but spread the ``clk_pp`` pin registers, whose leaf clock slews failed
       sign-off (run 22), so it is off. A listed miss (``project:placement:regions`` in
       signoff/pending).
     - run 19: top placed +0.532 ns (run 18: -0.050 ns); run 22: placed +0.699 ns with the
       second placement, spine sections 0.520 to 0.588 dense (run 21: 0.385 to 0.644)
   * - C4
     - The heap's level-6 macro read missed setup by 0.133 ns at sign-off, and placement
       read -1.417 ns. The placed path was not the macro read but a chain of 52 rebuffers
       (4.3 ns) that placement repair had strung ahead of ``store.push_waited``.
     - serious
     - After each setup repair the rebuffer chains go and a second pass sizes and swaps
       without buffering. Global placement is timing-driven at both levels.
     - run 19 (``runs/11_run19.rst``): partition placed +0.314 ns, routed before the ECO
       +0.207 ns at sign-off, no useful skew in the trim
   * - C5
     - Electrical pins and hold were left over after the ECO's last timing change, on nets
       that it had not extracted (run 17: 6 pins at the top).
     - serious
     - The trim's electrical and hold passes run on the extraction of the ECO's routed
       result, the top's to a slew limit 3% inside the library's and with hold repaired
       only where it misses.
     - run 18: ``electrical`` passes at both levels; flat hold 0.025 ns at the fast corner
   * - C6
     - The ECO stage's inputs left out the scripts that ``eco.tcl`` sources.
     - minor
     - Every ECO and trim stage lists each script that it sources among its inputs.
     - ``flow/Makefile`` (``ECO_SCRIPTS``)
   * - C7
     - The trim split an SRAM clock net over the fanout limit behind a buffer, which moved
       the SRAM's or its registers' clock on nets that carried no extraction, and hold
       missed by 0.017 and 0.077 ns at sign-off. ``report_check_types -violators`` left out
       an SRAM output at 64.19 fF against its 64 fF limit.
     - serious
     - The trim gives one sink of such a net to the nearby leaf net whose sinks' clock
       arrives closest. It buffers every signal net whose driver carries more than 98% of
       its capacitance limit (SRAM outputs alone until run 23, whose top failed on a
       register output at 300.7 fF against 300 fF). Its second pass buffers such a net a
       second time, since the driver keeps the split net's routed extraction: a listed
       weakness, not mended.
     - run 19: partition hold +0.038 ns and ``electrical`` passing at sign-off; run 24: the
       top's ``electrical`` passes, with one partition net and four top nets buffered
       (``runs/16_run24.rst``)
   * - C8
     - The tree builder moves each clock gate among its registers. Run 19's top moved 17
       ingress FIFO gates 1,000 um from their enable logic, and the enables, 1 mm nets on
       ``nor3_1`` drivers, read 3.3 to 3.6 ns of slew against the 2.51 ns limit after the
       tree. No repair saw them until global routing, where the platform's Metal5 capacitance
       (half of the extraction's) hid them, and the worst read -0.959 ns at sign-off before
       the ECO against +2.508 ns on the global-route estimate.
     - serious
     - The tree step runs the flow's ``repair_design`` after the tree, ahead of its setup
       and hold repair, and every stage reads the fitted per-layer RC.
     - ``runs/13_clock_gate_enables.rst``; run 21: the top's sign-off before the ECO
       +0.235 ns against +0.216 ns at global route
   * - C9
     - The ECO timed a net that it made as an ideal wire, left a split net's routed RC on
       the old driver, and judged its result before legalisation, which moved its buffers
       beside slow drivers 50 to 87 um. At run 21's top it estimated +0.177 ns where
       sign-off read -0.317 ns on ``head_data[60]`` to ``refuses[26]``: 0.205 ns of the
       difference came from the moves and 0.347 ns from the placement estimate against the
       routed extraction, while the missing parasitics were 0.058 ns pessimistic.
     - serious
     - After its repairs the ECO legalises, estimates every net on a new, resized or moved
       cell from the placement, repairs setup, hold and electrical limits once more on that
       estimate, and reports it as its result (row C1).
     - replay of run 21's ECO (``runs/15_run22.rst``); partition ECO estimate +0.323 ns against +0.323 ns at sign-off (run 22), top +0.170 ns against +0.252 ns (run 23)
   * - C10
     - The scan stitch snakes through bands of 50 um sorted by x, so a chain crosses a gap in
       its band in one hop. In runs 23 and 24, ``u_ingress_fifo/head_data[59]``'s Q drives
       the scan input of ``u_config/request_valid[2]`` 1,030 um away across the flow-table
       strip. On that net the extraction reads 0.302 pF and the global route 0.232 pF, which
       is 0.211 ns of the top's 0.510 ns between global route and sign-off before the ECO,
       and 0.200 ns more in the gates after it. The clock trunk accounts for 0.127 ns.
     - serious
     - At the top's placement, every scan hop over 200 um whose driver is a flop's Q leaves
       it through a ``buf_4`` of its own (``flow/tcl/scan_hop_buffers.tcl``, commit
       8a3a24c).
     - trace in ``runs/16_run24.rst`` (``scripts/correlation/compare.tcl`` and the full
       path on both estimates); run 25, the top redone from its placement in a copy of run
       24's folder: 16 hops buffered, global route +0.327 ns against +0.237 ns at sign-off
       before the ECO (0.090 ns apart), whole sign-off SIGNOFF PASS


Decisions on rows S1 to S6, M1 and M2
-------------------------------------

*S1.* A descriptor for a frame at or before the highest frame that the heap may hold
bypasses the lists and enters the heap with its own key. Since row M2 that frame is the
walk-ahead frame H, and the current frame stays at real time, so an early walk to a far
list never turns later urgent descriptors into late ones.

*S2.* The bound on the heap's keys is now kept by the rollover rule itself, which looks at
the frame of the heap's root. A port that is not dequeued keeps its current frame at the
root's frame plus N-1.

*S3.* The permitted 256x64 pair replaces the 512x32 pair and works as two banks with a
free map each. Pops never slip, the drain slips one cycle at most when a push is forced,
and each partition gains 27,000 um2 of macro area.

*S4.* The frame shift range 9 to 14 frees bit 15 of the fine deadline for the flag. The
arrival number keeps push order among descriptors that are in the heap together. Order
between a walk and pops that overlap it is kept by the credit rule of row M1.

*S5.* The reset of the other domain is requested and acknowledged through synchronizers,
so no register changes outside its own clock. If ``clk_pp`` is stopped, the core enters
reset after 16 cycles.

*S6.* ``deq_ready`` and ``cfg_rsp_ready`` are the only inputs of the streams without a
register at the pin. Their budgets stay at 5.65 ns and 3.6 ns outside, with no timing
exception.

*M1.* Holding the credits lets the walk run into the heap at full rate while the top sees
only descriptors whose keys precede everything still on the list. The price is that
``deq_req_ready`` can stay low during a walk when the heap holds nothing of an earlier
frame. Releasing at a full heap keeps the port from stalling when the walk cannot go on,
and leaves one exception to deadline order, listed in the interface document. After such
a release a pop can overtake an unwalked descriptor of the walked frame. The model
without the held credits fails the paced-request tests above. With the same change the
ring's slots are counted from a pointer for F that advances at each rollover, because the
frame number modulo N breaks at the wrap of the frame number when N is not a power of two
(``test_ring_wraps_with_frames_not_a_power_of_two``).

*M2.* Anchoring F to real time makes late mean late by real time, whatever far traffic the
port holds. The ring's window and the beyond-horizon rule still follow F, and the hold of
row S2 still stops F at the root's frame plus N-1. H only decides what the heap may hold.
It rises at each rollover to at least F, jumps ahead only when the heap is empty and
nothing up to H is listed, and falls back to F when every list is empty, so that far
descriptors pushed later wait on their lists. The heap then spans fewer than 2N frames,
and its keys differ by less than 2N x 2^(s+1) <= 2^22, inside the serial compare for N up
to 64 and s up to 14. A late bypass insert is clamped against F in the cycle in which it
issues, because a rollover while it is in flight would otherwise place its key below the
window. The model with the jump of the current frame restored fails
``test_far_deadlines_leave_the_current_frame_at_real_time`` in all eight runs, with
1,070 to 1,748 pushes clamped that were not late by real time.
