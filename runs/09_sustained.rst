Sustained run: the throughput figures over two turns of every frame ring
========================================================================

The bench's ``+test=workload`` run measures the four throughput figures once, in about 27,000
cycles, while every port's frame ring advances by 6 of its 16 frames. The sustained run
repeats the workload's three phases in rounds until every port's current frame has gone round
the ring twice, and it was run on the RTL and on the final netlists of both levels. Every
figure stays at the specification's value in every round.

The run
-------

``+test=sustained`` (bench of e662d46) keeps the frame shift of 12 that a reset leaves, so a
frame is 4,096 cycles and one turn of a 16-frame ring is 65,536 cycles. Each round contains:

#. 20,000 cycles of saturated ingress with ports drawn at random and requests on every
   allowed cycle at all four ports (``ingress_per_cycle``).
#. 270 descriptors per port, every heap full, then requests on every allowed cycle until all
   four ports are empty (``heap_ops_per_cycle``, the lowest port).
#. A frame of 160 descriptors walked into port 0 while pushes to later frames and to the other
   ports run (``drain_per_cycle``).

An ingress of one descriptor per cycle gives each port 0.25 per cycle, so a port can pop at
its full rate of 0.5 only from a backlog, which the second phase builds again in every round.
``deq_latency_max`` is the worst latency over the whole run. After each round the bench reads
``CURRENT_FRAME`` and ``DRAIN_COUNT`` of every port over the configuration stream, fails a
round in which a port walked no descriptor, and stops when the lowest advance reaches twice
``FRAMES``. It fails if that takes more than 8 rounds. The printed figures are the worst of
all rounds. Every check of the bench (conservation, order, handshakes, the latency bound of 6
on each descriptor, the final register reads) runs throughout.

``scripts/sustained/run VIEW`` builds the bench in Verilator 5.046 and runs it from random
start 1 (``+verilator+rand+reset+2``). The netlist views take both levels' netlists with the
kit's cell and SRAM models, at zero delay in two states. Verilator evaluates the kit's
sequential primitives as blocking logic, so the script replaces each flop and latch primitive
with a two-state module of its table (``scripts/sustained/state_cells.v``). Without that, a
chain of two ``sg13g2_dfrbp_1`` shifted a bit through both flops in one edge in a trial. The
script then holds the figures to the bounds below (``scripts/sustained/check.py``).

Frames and walks
----------------

The RTL run (``scripts/sustained/run rtl`` on c85e5a9) printed:

::

   start, cycle 871: frames 0 0 0 0 of a ring of 16, frame shift 12
   round 1, cycle 26946: frames 6 6 6 6, descriptors walked 1340 1028 1171 1098
   round 2, cycle 53049: frames 12 12 12 12, descriptors walked 1325 1163 1035 1139
   round 3, cycle 79164: frames 19 19 19 19, descriptors walked 1354 1167 1113 1103
   round 4, cycle 105234: frames 25 25 25 25, descriptors walked 1338 1140 1162 1160
   round 5, cycle 131337: frames 32 32 32 32, descriptors walked 1422 1072 1088 1171
   port 0: frame 0 to 32, 32 rollovers, 6779 descriptors walked
   FIGURE ring_turns_min 2.00
   FIGURE cycles 131645
   BENCH PASS

Every port rolled over 32 times in 131,645 cycles, about once every 4,096 cycles, and walked
between 1,028 and 1,422 descriptors from its lists in every round. Both netlist runs printed
exactly these round, port and figure lines.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 16 16 16

   * - Figure
     - Specification
     - RTL
     - Synthesized netlists
     - Final netlists
     - Each of the 5 rounds
   * - ``ingress_per_cycle``
     - at least 1.0
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - ``heap_ops_per_cycle``, lowest port
     - at least 0.5
     - 0.500
     - 0.500
     - 0.500
     - 0.500
   * - ``drain_per_cycle``
     - at least 0.5
     - 0.500
     - 0.500
     - 0.500
     - 0.500
   * - ``deq_latency_max``, request at the pin to descriptor at the pin
     - at most 6
     - 6
     - 6
     - 6
     - 6
   * - ``ring_turns_min``
     - at least 2
     - 2.00
     - 2.00
     - 2.00
     - 6 or 7 frames advanced

The runs behind each column:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Command and commit
     - Netlists
   * - RTL
     - ``scripts/sustained/run rtl`` on c85e5a9; build 184 s, simulation 15 s
     - the RTL files of ``design.json``
   * - Synthesized
     - ``SUSTAINED_FLOW=... scripts/sustained/run synth`` on 38ea7d3; build 306 s,
       simulation 23 s
     - ``sch_port/.../frames16/1_2_yosys.v`` (40,176 cells, md5 7fffc08489c0, written
       2026-12-23 23:36 UTC) and ``mirabelle_sch/.../frames16/1_2_yosys.v`` (20,365 cells,
       md5 1b78aeecff0d, written 2026-12-24 01:19 UTC)
   * - Final
     - ``SUSTAINED_FLOW=... scripts/sustained/run final`` on 38ea7d3; build 517 s, simulation
       177 s
     - ``sch_port/.../frames16_trim/6_final.v`` (55,003 cells, md5 66b0696a812a, written
       2026-12-24 01:15 UTC) and ``mirabelle_sch/.../frames16_trim/6_final.v`` (35,924 cells,
       md5 d086005e9d13, written 2026-12-24 02:43 UTC)

``SUSTAINED_FLOW`` pointed the script at flow results built from another checkout on
2026-12-24. The script takes the ``_trim`` variant of a level where it has a ``6_final.v``,
else the ``_eco`` one. The top's ``_trim`` netlist was read minutes after the flow wrote it,
before that variant's GDS and sign-off existed, so the final column holds for these two files
and must be repeated if either is written again (``make sustained`` runs the RTL and final
views on the checkout's own ``build/flow``). Cell counts are instances of kit cells, ties and
buffers included.

Not checked
-----------

* Timing. The netlist runs are at zero delay, and setup and hold are left to the sign-off of
  each level.
* Unknown values. Verilator simulates two states, so the runs start from random values
  instead of X, and the four-state simulation (``make four-state``) covers the reset of the
  RTL alone.
* Scan. ``scan_en`` and ``scan_mode`` are held low.
* Other frame shifts and other seeds. The run was made once per view, at frame shift 12 and
  seed 1.
* The SRAMs are the kit's behavioural models, without their timing.
* No netlist with a planted fault was simulated, so the netlist runs show their sensitivity
  only through the bench's own checks.
