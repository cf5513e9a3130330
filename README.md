# Mirabelle-SCH

Mirabelle-SCH is the egress deadline scheduler of a cell-site backhaul router with four 10 Gb/s
uplinks, in IHP SG13G2 at 115 MHz. The top level `mirabelle_sch` stamps each descriptor with a
deadline from its flow's rate and latency budget and dispatches it to one of four copies of the
hardened port partition `sch_port`, which sorts it in a frame ring and a pipelined heap of 255
nodes and hands it to the egress traffic manager on request. There are 18 SRAM macros.

![routed top level, run 27](doc/layout_small.png)

Run 27 is one `make signoff` at 8 threads from an empty build folder (runs/18_run27.rst). It
was started on commit 3c0c354, whose flow inserts an antenna diode at each gate that a
level's input ports drive and at each SRAM input pin, and every flow stage ran on that
content; since then only a comment of flow/tcl/antenna_diodes.tcl has changed. Its RTL,
bench, constraints and sign-off configurations are those of dcc6e93. The RTL
is frozen at 91551bd, with the changes that the specification lists. The die is
4,504.64 x 2,308.00 um.

Both sign-offs end in SIGNOFF OPEN, each with 28 checks passed, `size` open at both levels
and `levels` at the top. Neither level is signed off, because both miss the specification's
planned size of 17,000 and 12,000 cells, which `size` allows 1.5 times, with 37,052 and
19,290 logic cells. Of the project scripts, scan shift, four-state, targets, the sustained
run, the hand-off views and the withdrawn-shape check passed, and flat timing met in both
modes. The clock budgets failed: the spread of
`clk_core` over both levels' registers is 0.919 ns, against at most 0.870 ns (0.710 ns in run
26). The stricter antenna deck (`make antenna-strict`) passes the partition and reads two
gates at 236.3 at the top, over the 220 that may stand. Still open are the size, the clock
spread, the top's gap from global route to sign-off before the ECO, the placement by region
and the stricter antenna deck at the top (signoff/pending).
Every figure below is from run 27 unless a row names another run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| ingress | at least 1.0 descriptor per cycle | 1.000 | bench `+test=workload` in each level's sign-off; `+test=sustained` over two ring turns on RTL and final netlists (runs/09_sustained.rst) |
| heap operations, lowest port | at least 0.5 per cycle | 0.500 | same |
| drain | at least 0.5 per cycle | 0.500 | same |
| dequeue latency | at most 6 cycles | 6 | same |
| coverage, lines and branches | at least 90% | pass at both levels | whole sign-off of each level |
| mutants | 26 of 30 and 14 of 20 | partition 27 of 30 (90%) and 16 of 20; top 26 of 30 (86.7%) and 18 of 20 | whole sign-off of each level |
| size | about 17,000 cells per partition and 12,000 of the top's own, about 80,000 in all; `size` allows 1.5 times in logic cells, buffers and ties aside (25,500 and 18,000) | 37,052 logic cells per partition and 19,290 in the top, about 167,500 in all (40,244 and 20,609 synthesized), a miss at both levels (signoff/pending) | whole sign-off of each level |
| outline (`die_area_um2`) | 2,048,830 um2 (partition), 10,396,710 um2 (top) | 2,048,829 / 10,396,709 um2 | whole sign-off of each level |
| routed setup / hold, `sch_port` | met | +0.215 ns / 0.050 ns | whole sign-off |
| routed setup / hold, `mirabelle_sch` | met | +0.160 ns / 0.076 ns | whole sign-off |
| DRC, LVS, IR, antennas, electrical | clean | clean at both levels (the top without the kit's extra DRC rules) | whole sign-off |
| antennas with a diode counted from the layer where it joins | at most 200, up to 220 may stand | partition: 2 gates at 200.6, pass; top: 2 gates at 236.3, the inputs of a hold delay cell on `u_port2`'s input `enq_deadline[17]`, a miss (signoff/pending) | `make antenna-strict` |
| placed setup slack, slow corner | no worse than -0.43 ns | partition +0.156 ns, top +0.306 ns | the flow's placement report |
| global-route estimate against sign-off's extraction before the ECO | within 0.3 ns | partition +0.302 / +0.230 ns; top +0.279 / -0.062 ns, 0.341 ns apart, a miss (signoff/pending) | the flow's global-route report; sign-off timing in each ECO stage |
| ECO estimate against sign-off's extraction of its result | within 0.15 ns | partition +0.211 / +0.215 ns, top +0.160 / +0.158 ns | the ECO's log; sign-off timing in each trim stage |
| trim estimate against sign-off | within 0.05 ns | partition +0.215 / +0.215 ns, top +0.158 / +0.160 ns | the trim's log; whole sign-off |
| scan shift | every chain | sch_port 2 x 4,342 and top 11 chains pass | `make scan-shift` |
| four-state reset | no unknown control output | pass | `make four-state` |
| flat timing, `func` and `shift` | met | `func` slow: setup +0.160 ns, hold 0.129 ns; fast: setup 1.799 ns, hold 0.050 ns; `shift` met at both corners | `make flat-timing` |
| `clk_core` latest register, slow corner, both levels flat | at most 5.0 ns | 4.916 ns (top registers 4.229 to 4.588 ns, partition registers 3.997 to 4.916 ns) | `make flat-timing` (`scripts/flat_timing/budgets.py`) |
| `clk_core` spread over both levels' registers | at most 0.870 ns | 0.919 ns, a miss (0.710 ns in run 26; signoff/pending) | same |
| middles of the two levels' register arrivals | at most 0.261 ns | 0.048 ns | same |
| utilization, partition / top's own area | at most 0.70 | 0.598 / 0.452 | `make targets` |
| sign-off, both levels | SIGNOFF PASS | SIGNOFF OPEN at both levels (28 passed each; `size` open, and `levels` at the top); both `--release` PASS in run 18 on release 1.0 | whole `signoff run` |

Open items stand in signoff/pending: the size of both levels, which `signoff` judges, and
rows of the project's own scripts and hand runs, under keys that begin with `project:`. The
run records, with the report lines behind each figure, are in runs/.

## Release 1.0

Release 1.0 is the content of commit 175d055: the frozen RTL with its listed changes, the
flow through each level's ECO and trim round, and the sign-off configurations and limits.

| level | command | verdict |
|---|---|---|
| `sch_port` | `signoff run signoff/sch_port.toml --release` | SIGNOFF PASS, 30 passed (commit 175d055; also on 80c634d, with the same partition sources and layout) |
| `mirabelle_sch` | `signoff run signoff/mirabelle_sch.toml --release` | SIGNOFF PASS, 31 passed (commit 175d055) |

It is rebuilt from a clean checkout with `make signoff`, which builds both levels to GDS and
runs both sign-offs and the project's scripts, and `make handoff` writes the views for chip
integration (doc/integration.rst). The release holds these exceptions:

- The top's DRC leaves out the kit's extra rules, the latch-up deck among them
  (`[decks] extra_rules = false`), because that deck reads the whole die flat in one thread
  and had not ended after 180 minutes in run 16. The partition's GDS is checked with them.
- The partition's placed setup slack (-1.417 ns) misses the placement target of -0.43 ns, a
  target of the project's own. Run 19 meets it (+0.314 ns) on a later commit.
- `frozen`, `rebuilt` and `faults` are not applicable: no ECO configuration freezes the
  design, no view is committed, and the configurations list no project fault.
- The kit's stricter antenna deck was not run on the top's GDS.

## Known weaknesses

- The ECO and the trim time the nets that they change on placement estimates, not on
  extraction. Since run 22 the ECO judges its result after legalisation. In run 27 the
  partition's ECO estimate read +0.211 ns against sign-off's +0.215 ns on its routed result,
  and the top's +0.160 ns against +0.158 ns. The top's trim still works to
  a slew limit 3% inside the library's, and moves a clock sink rather than buffering a clock
  net. In run 27 it estimated +0.158 ns against +0.160 ns at sign-off.
- `report_check_types -violators` in the trim's session left out an SRAM output 0.19 fF over
  its limit (run 19) and a register output 0.7 fF over (run 23). So the trim now buffers every
  signal net whose driver carries more than 98% of its capacitance limit, as the full listing
  of capacitance checks gives it. Its second pass buffers those nets a second time, because
  the driver keeps the split net's routed extraction. In run 24 one partition net and four top
  nets got two `buf_8` each, where one would do, in run 26 two top nets, and in run 27 five
  top nets.
- The top's scan stitch snakes through bands of 50 um sorted by x, so a chain crosses a gap in
  its band in one hop. In run 24, `u_ingress_fifo/head_data[59]`'s Q drove a scan input
  1,030 um away, 0.302 pF on sign-off's extraction against 0.232 pF on the global route. That
  net and the gates after it made 0.411 ns of the top's 0.510 ns between global route and
  sign-off before the ECO. Since commit 8a3a24c each hop over 200 um has a buffer of its own,
  placed beside the flop and then legalised. The order of the chain is unchanged, so the hop's
  wire is still long and is timed in shift at the slow corner like any other.
- The top's placement follows no regions (`project:placement:regions`). The placer charges
  the core's whole area without rows to every fence, so each fence's target density is
  negative and placement diverges at its first step. A second timing-driven placement from
  the core's centre levelled the spine's sections (0.520 to 0.588 dense) and took the placed
  slack from +0.451 to +0.699 ns in run 22, but it spread the ingress FIFO's `clk_pp` pin
  registers over 1.3 mm, whose leaf clock slews then failed sign-off, so it is off
  (`TOP_SECOND_PLACEMENT = 0`). The ingress FIFO spans about 2.4 mm of the spine.
- The top's clock trunk is balanced on the placement estimate, with the partition's insertion
  taken at an ideal clock slew at its pin. On sign-off's extraction the partition pins came
  out 0.1 to 0.3 ns earlier than that estimate (1.93 to 2.15 ns against 2.23 to 2.25 ns).
  Flat timing reads the middles of the two levels' register arrivals 0.048 ns apart in run
  27, inside the 0.261 ns budget, but the spread over both levels' registers at 0.919 ns,
  over its 0.870 ns (`project:clock:spread`). The latest register is
  `u_port2/ring/lists[14].count[8]` at 4.916 ns, and the partition's own registers lie 1.912
  to 2.333 ns from its pin in its slow view. Why the spread grew from run 26's 0.710 ns,
  with the partition's tree unchanged before its global route, was not traced. The tree
  builder still balances the gated branches behind a tap coarsely, and the top's ECO puts
  delay buffers ahead of clock gates (46 in run 24).
- The top's global placement settings (largest step 1.01, stop at 5% overflow) came from
  trials on one netlist. Placement repeats exactly at a fixed thread count, so every run is
  at 8 threads.
- The kit's extra DRC rules, the latch-up deck among them, are not run on the top (its own
  cells in the spine and the flow-table macros' surroundings), as at a release of over 10,000
  cells; in run 16 the latch-up deck had not ended after 180 minutes. The partition's run
  checks its GDS with them.
- The trim mends an SRAM clock net over the fanout limit and SRAM outputs near their
  capacitance limit after the fact. The causes lie earlier: `early_macro_clock.tcl` puts the
  SRAM clock pins on a tree net without counting its loads, the ECO adds its clock-gate delay
  buffers to that net the same way, and `::eco_electrical` reads only what
  `report_check_types -violators` lists, with the SRAM's 64 fF limit written into the trim
  rather than read from its Liberty. Run 24's trim reads each pin's limit from the listing of
  capacitance checks, but the other causes stand. Mending them changes the tree, ECO and
  trim stages and needs a rebuild.
- The two outline scripts repeat the loop that counts flops at their scan twins' area.
- The comment in the partition's `config.mk` on the repair margins still says that
  sign-off extracts 12% more capacitance than the flow estimates; the fitted RC now carries
  that factor. It was not changed, since that would redo every partition stage from the
  floorplan. The top's comment was corrected in run 22.
- The fitted RC was fitted on run 18's trimmed layouts at the slow corner only, and every
  corner of the flow reads it. The partition's global-route estimate was 0.160 ns optimistic
  in run 21, against 0.041 ns with the platform's values in run 19.
- Top-level mutants that still survive, within the bar (runs 26 and 27): the reset
  controller's `flush_start` reset (clocks run during every reset of the bench, so the
  register is cleared by its logic), the free map's bank choice, bit 2 of port 2's time input
  (a rollover 4 cycles early or late) and port 2's free count of heap node 63 never counting
  up, which the steering by the larger free count of two siblings hides in fills and drains.
  The key compare's carry terms (`sch_heap.v` line 61) survive among the control mutants.
- The top's clock tree cannot be built on the partition's placed timing view, whose clock pin
  carries the partition's unbuffered clock net (11.3 pF), so the top waits for the routed view.
- `signoff` does not see antennas across a partition's or an SRAM's edge. Since run 27 each
  level inserts a diode at each gate that its signal inputs drive and at each SRAM input
  pin, and the top also at the partition pins and at the gates of partition outputs
  (flow/tcl/antenna_diodes.tcl). Legalisation moves them where the rows beside the gates are
  full: in run 27's final layouts 138 of the partition's 159 gates of input ports (a median
  of 33.6 um away), and 393 of the top's 665 gates of input ports and partition outputs, have
  no diode within 10 um. `make antenna-strict` reads the kit's deck with a diode counted only
  from the layer where it joins: the partition passes (2 gates at 200.6, which stand); at the
  top the two inputs of a hold delay cell in `u_port2` on its input `enq_deadline[17]` read
  236.3, and its diode lies 37.7 um away (`project:antenna:strict`). In run 26 the deck read
  sums up to 441 at the top. The clock pins have no diode.
- A push beyond the horizon waits while the last frame's 2^s - 1 arrival numbers are used up,
  and holds the stream meanwhile. With F following real time during walks, the unit test
  `beyond_numbers` reaches the wait only by holding the rollover with a force.
- The rollover under steady inserts is tested only at the partition (`steady_rollover` in
  tests/unit/port). A top-level version passed on the RTL before the
  mend as well, with up to 24 descriptors in the port and pushes up to 3 frames ahead, and was
  dropped.
- `make test-replay` stands in for the mixed capture of the ingress write pointer by a
  deposit. The response FIFO's read pointer, mended the same way, has no such test. The
  reset controller's `halt_ack` takes `pp_idle`, which the asynchronously reset `ready` feeds,
  and crosses as a single level into a two-stage synchronizer, where either value is correct.
- The withdrawn-shape check reads netlists, LEF, Liberty, DEF and SPICE files, compressed or
  not, but not GDS, databases or SPEF, and it cannot see the withdrawn macro under another name.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, OpenSTA (`sta`), KLayout, the IHP SG13G2 PDK at
`$PDK_ROOT`, and Python 3 with pytest and KLayout's `klayout` module.

## Commands

    make test        # the test command (CI): model tests; the targets, four-state, sustained,
                     # hand-off and withdrawn-shape checks, each with its refusals; the stamp's
                     # range proof on rtl/sch_stamp.v; signoff lock/design/bench, coverage and
                     # mutants on both levels; the partition flow through global placement with
                     # its checks; signoff --early on both levels; the partition's unit bench at
                     # FRAMES 16 and 64; the stricter antenna check on small cases
    make signoff     # both levels from the RTL to GDS with the timing ECO and trim, signoff run
                     # on sch_port and mirabelle_sch, then scan shift, four-state, flat timing,
                     # targets, the sustained run, the hand-off views, the withdrawn-shape check
                     # and the stricter antenna deck
    make antenna-strict  # the kit's antenna deck with a diode counted only from the layer at
                     # which it joins the gate, on both levels' final GDS (20 and 43 minutes)
    make handoff     # GDS, LEF, Liberty per corner, netlists, SPEF per corner and a stand-alone
                     # SDC per mode of both levels, with a manifest, into build/handoff
    make sustained   # the sustained run on the RTL and on both levels' final netlists
    make place       # both levels through placement
    make unit-test   # unit benches of the heap, the partition (at FRAMES 16 and 64, the ends
                     # of its range) and the top
    make test-replay # a clk_pp reset inside the write pointer's setup window, with a
                     # mixed capture deposited

The flow's stages are targets of flow/Makefile: `final-sch_port` (clock tree, global and
detailed route, fill and GDS), `eco-sch_port` (timing ECO on sign-off's extraction),
`trim-sch_port` (a second round on the extraction of the ECO's result), `views-sch_port`
(abstract, one timing view per corner and the register insertion), then `final-mirabelle_sch`,
`eco-mirabelle_sch` and `trim-mirabelle_sch`. A stage runs again only when the content of its
inputs changes. Documents are in doc/, run records in runs/.
