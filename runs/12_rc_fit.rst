Per-layer wire RC fitted to sign-off's extraction
=================================================

After global routing the flow times each level on ``estimate_parasitics -global_routing``,
which takes every layer's resistance and capacitance per micron and every via's resistance
from the kit's ``setRC.tcl``. Those values were fitted on other designs. Run 18 found this
estimate 0.55 ns optimistic on the partition's worst setup path and 1.25 ns on the top's,
while the placement estimate agreed with sign-off within 8 ps (run 18 record, section
"Correlation of the flow's timing with sign-off's"). This record fits the per-layer values to
sign-off's slow-corner extraction of run 18's layouts and measures the effect with the
correlation script. The fitted values are not used by the flow.

Inputs
------

Every figure below comes from run 18's databases and sign-off's own slow-corner SPEFs of
them (``build/`` in the working tree):

.. list-table::
   :header-rows: 1
   :widths: 16 12 38 34

   * - Level
     - Layout
     - Database
     - SPEF
   * - ``sch_port``
     - before the ECO
     - ``flow/sch_port/results/ihp-sg13g2/sch_port/frames16/6_final.odb``
     - ``flow/eco/sch_port/signoff/parasitics/slow_1p08V_125C.spef``
   * - ``sch_port``
     - trimmed
     - ``flow/sch_port/results/ihp-sg13g2/sch_port/frames16_trim/6_final.odb``
     - ``signoff/sch_port/parasitics/slow_1p08V_125C.spef``
   * - ``mirabelle_sch``
     - before the ECO
     - ``flow/mirabelle_sch/results/ihp-sg13g2/mirabelle_sch/frames16/6_final.odb``
     - ``flow/eco/mirabelle_sch/signoff/parasitics/slow_1p08V_125C.spef``
   * - ``mirabelle_sch``
     - trimmed
     - ``flow/mirabelle_sch/results/ihp-sg13g2/mirabelle_sch/frames16_trim/6_final.odb``
     - ``signoff/mirabelle_sch/parasitics/slow_1p08V_125C.spef``

The fit uses the two trimmed layouts. Both before-the-ECO layouts are used only to check it.

Method
------

``scripts/correlation/fit_rc.tcl`` extracts a routed database as sign-off does, with the
kit flow's ``rcx_patterns.rules`` (the same file as the PDK's ``IHP_rcx_patterns.rules``
that sign-off reads) and the cut resistances of the technology LEF. The cut values must be
restored because the database holds the 2 ohms that the flow's ``set_layer_rc`` wrote into
it. The extraction keeps one resistor per wire shape and per via (``-max_res 0
-no_merge_via_res``), and the script writes each segment's layer, length, resistance and
capacitance. A segment's capacitance includes its coupling, and the segments of both
trimmed layouts add up to the net totals of sign-off's SPEFs (582.29 pF and 650.31 pF).
With ``FIT_LENGTHS`` set, the script also routes the database globally with the flow's own
layer settings and writes every net's global-route and detailed-route length by layer.

``scripts/correlation/fit_rc.py`` scales capacitance by the SPEF's ``*C_UNIT`` (1.12 at the
slow corner, since sign-off scales the nominal extraction's capacitance and leaves
resistance alone) and divides each layer's total resistance and capacitance by its total
length. Total over total is used because the estimate multiplies each layer's length by
one value and timing sees the sum along a net, so this reproduces every layer's extracted
total. Least squares through the origin weights each segment by its length squared and is
decided by a few long straps. It is printed for comparison and lies within 6% of total over
total. Lengths are centre lines (the shape's length less its width). They are 5% shorter
than the shapes on Metal2 and 2% or less on the other layers.

The divisor can be the detailed routes' length (``--basis detailed``), which gives the
wire's true RC per micron, or the global routes' length of the same layout (``--basis
global``), which gives the value that makes the global-route estimate carry the extracted
total of each layer. The two agree except on Metal2, where global routing lays 1.73 times
the length that the detailed router used:

::

   level          nets    layer        drt_mm grt/drt        R    R_lsq    R_grt    R_kit        C    C_lsq    C_grt    C_kit
   both           all     Metal2       1339.2   1.725    0.455    0.437    0.264    2.535   0.1658   0.1583   0.0961   0.1691
   both           all     Metal3       2570.8   1.005    0.447    0.441    0.445    1.543   0.2070   0.2178   0.2060   0.1828

Nets shorter than 20 um get twice their routed length from the global router (444 mm
against 221 mm in the partition), since it works at the resolution of its routing cells.
The excess is almost all on Metal2.

Fitted values
-------------

Slow corner, both levels together. Resistance is in ohm/um and capacitance in fF/um. The
kit's file is in kohm/um and pF/um.

.. list-table::
   :header-rows: 1
   :widths: 14 11 11 11 11 11 11 11

   * - Layer
     - R kit
     - R fit, detailed
     - R fit, global
     - C kit
     - C fit, detailed
     - C fit, global
     - Routed length (mm)
   * - Metal2
     - 2.535
     - 0.455
     - 0.264
     - 0.1691
     - 0.1658
     - 0.0961
     - 1,339
   * - Metal3
     - 1.543
     - 0.447
     - 0.445
     - 0.1828
     - 0.2070
     - 0.2060
     - 2,571
   * - Metal4
     - 0.631
     - 0.438
     - 0.430
     - 0.1665
     - 0.1703
     - 0.1672
     - 930
   * - Metal5
     - 0.684
     - 0.441
     - 0.441
     - 0.0857
     - 0.1958
     - 0.1958
     - 1,634
   * - TopMetal1
     - none
     - 0.012
     - 0.011
     - none
     - 0.1769
     - 0.1614
     - 0.6 (top only)

Metal2 to Metal5 have one sheet resistance in this PDK, and the extraction gives them
0.44 to 0.46 ohm/um. The kit's file has 1.4 to 5.6 times that, and half the capacitance on
Metal5. The levels differ in capacitance on Metal3 (0.198 and 0.215 fF/um) and Metal5
(0.181 and 0.205 fF/um), which the fit averages by length. No detailed-route wire lies
on Metal1, so the kit's Metal1 entry is kept. The TopMetal1 value rests on 0.6 mm of wire
and should be read as a rough figure.

Every via in both layouts has one cut. The extraction gives each the LEF's resistance,
20 ohms on Via1 to Via4 and 4 ohms on TopVia1, which is ten times the kit's 2 and 0.4 ohms.
TopVia2 carries no signal and keeps the kit's value.

``scripts/correlation/fitted_rc.tcl`` holds the global-basis values, the fitted vias and the
kit's ``set_wire_rc``. It is generated by ``fit_rc.py --basis global``.

Clock nets
----------

Clock nets fit within 2% of signal nets in resistance and within 5% in capacitance on Metal2
to Metal5 (for example Metal3 0.2025 against 0.2080 fF/um, Metal5 0.2036 against 0.1952
fF/um), so the clock needs no per-layer values of its own, and ``set_layer_rc`` could not
give it any. Its ``set_wire_rc -clock`` (2.486 ohm/um, 0.1448 fF/um in the kit) serves
placement and the clock tree stage, where the routed clock nets average 0.444 ohm/um and
0.1899 fF/um.

At global routing the estimate's clocks arrive late. With the global fit the partition's
launch and capture clocks at the listed endpoints are 0.04 to 0.13 ns late, against 0.10 to
0.36 ns with the kit's values, except one launch at 0.62 ns (``heap/stage_left[44]``). At the
top they stay 0.16 to 0.22 ns late on average with either set, and up to 0.36 ns, so the rest
lies in the top's global clock routes and not in the unit values. This was not traced
further.

A trial with the pooled values of all layers in ``set_wire_rc`` (0.446 ohm/um, 0.1905
fF/um for signal nets) brought the placement estimate's mean endpoint error down at both
levels, but read the top's trimmed layout 0.215 ns optimistic (+0.251 against +0.036 ns),
where the kit's values read it 0.333 ns pessimistic. The kit's ``set_wire_rc`` is kept.

Correlation
-----------

``scripts/correlation/compare.tcl`` of commit c9cd3e6 was run with ``COMPARE_COUNT=10`` on
all four layouts. A copy of it then sourced ``COMPARE_RC`` in place of ``setRC.tcl``, timed
each endpoint at its worst clock, and added each timing's own worst endpoint. It was run with
the kit's file, the detailed-basis fit and the global-basis fit (``fitted_rc.tcl``), and has
since become ``compare.tcl`` itself, with the kit's file as the default. The table gives
worst setup slack in ns, and the mean of global-route slack minus extracted slack over the
endpoints that the copy lists (recovery checks included):

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 12 12 12 24

   * - Level, layout
     - Extracted
     - Placement (kit)
     - Global route, kit
     - Global route, detailed fit
     - Global route, global fit
     - Endpoint error, kit / detailed / global
   * - ``sch_port``, before the ECO
     - -1.661
     - -1.669
     - -1.116
     - -2.236
     - -1.878
     - +0.345 / -0.428 / -0.176 (20 endpoints)
   * - ``sch_port``, trimmed
     - +0.009
     - -0.212
     - +0.104
     - -0.621
     - -0.138
     - +0.157 / -0.171 / +0.047 (20)
   * - ``mirabelle_sch``, before the ECO
     - -1.275
     - -0.429
     - -0.024
     - -0.897
     - -0.653
     - +1.271 / +0.158 / +0.338 (36)
   * - ``mirabelle_sch``, trimmed
     - +0.036
     - -0.297
     - -0.033
     - -0.212
     - -0.017
     - +0.238 / -0.101 / +0.037 (39)

On the worst extracted path of each layout the global-route error goes from +0.545 to
-0.217 ns (``store.push_waited``, partition before the ECO), from +1.945 to +0.622 ns
(``u_ingress_fifo/head_data[10]``, top before the ECO), from +0.095 to +0.064 ns and from
+0.064 to -0.052 ns on the trimmed layouts. The script's lines for the partition before the
ECO, with the kit's file, the detailed fit and the global fit in turn::

   extracted worst -1.661
   global_routing worst -1.116
   global_routing worst -2.236
   global_routing worst -1.878

The detailed-basis fit is the extraction's own RC, but it overshoots. Applied to the global
router's longer Metal2, it reads the partition 0.43 ns pessimistic on average, from nets
whose estimated capacitance exceeds the extraction (for example ``net13888`` on the worst
partition path, 158.7 against 99.4 fF). The kit's high resistance and low Metal5
capacitance had partly cancelled that excess. The global basis leaves the partition within
-0.18 and +0.05 ns on average and the trimmed top within 0.04 ns. The top's layout before
the ECO is still read 0.62 ns optimistic on ``head_data[10]``, where the estimate's data
path is 0.52 ns short. A trial of the detailed-basis wires with the kit's vias moved the
worst global-route slack by 17 to 138 ps against the fitted vias, mostly through the clock
arrivals. The via values also enter the placement estimate (partition trimmed, -0.212 to
-0.241 ns), although ``set_wire_rc`` is unchanged.

The earlier ``compare.tcl`` took the first path group's path at each endpoint. At the top's
ingress FIFO registers, which both clocks reach, that is the ``clk_pp`` path and not the
worst one, so its endpoint table for the top differed from the copy's (mean error +0.948
against +1.271 ns before the ECO). Its worst slack lines were not affected, and the script
now sorts each endpoint's paths by slack.

Using the fit
-------------

The flow would read the values as a run-time RC file (``LAYER_PARASITICS_FILE`` in each
level's ``config.mk``), which OpenROAD-flow-scripts sources in place of the kit's file at
every stage. Its detailed placement script sources the kit's ``setRC.tcl`` itself, after
the design is loaded, and so do the project's ``flow/tcl/eco_session.tcl``,
``flow/tcl/write_views.tcl``, ``flow/tcl/ci_checks.tcl``, ``scripts/placed_timing.tcl``,
``scripts/targets/measure.tcl`` and ``scripts/handoff/views.tcl``. All of them must read the
same file, or stages would time on different parasitics. Because the via values change the
placement estimate, the change reaches every stage from placement on. It needs a full
rebuild of the partition, its views, then the top, and sign-off of both. The repair after
global routing will then see the partition 0.24 to 0.76 ns worse than with the kit's values
and will buffer more. The top's remaining error before the ECO means that the ECO and trim
rounds on sign-off's extraction stay in the flow.

Not run
-------

The flow was not rebuilt with the fitted values, and sign-off was not run. The fit is
checked only on the layouts that it was fitted on (the trimmed ones) and on their
before-the-ECO versions, which share most of their wiring. Only the slow corner was fitted.
The fast corner (capacitance times 0.88) and hold were not measured. Each script was run
once on a bad input and stopped with a message and exit status 1 (a missing database, a
missing length file, a segment line that does not parse, and the copy without
``COMPARE_RC``; ``compare.tcl`` stops likewise on an RC file that it cannot read). The split of route lengths by net size and the capacitances of the nets on
the partition's worst path were read in one-off sessions that are not kept.

Since commit 5ded4ed the flow reads ``fitted_rc.tcl`` at every stage in place of the
platform's file (``runs/13_clock_gate_enables.rst``, ``runs/14_run21.rst``). The sections
above describe the state before that commit.
