# Mirabelle-SCH

Mirabelle-SCH is the egress deadline scheduler of a cell-site backhaul router with four 10 Gb/s
uplinks, in IHP SG13G2 at 115 MHz. The top level `mirabelle_sch` stamps each descriptor with a
deadline from its flow's rate and latency budget and dispatches it to one of four copies of the
hardened port partition `sch_port`, which sorts it in a frame ring and a pipelined heap of 255
nodes and hands it to the egress traffic manager on request. There are 18 SRAM macros.

![routed top level, run 27](doc/layout_small.png)

Run 28 is one `make signoff` at 8 threads (runs/19_run28.rst) on the flow of commit
c8baedc, whose diodes abut their gates and whose top sets the partition clock pins again
on the global route. The partition's global route ran on e2ab442 and its ECO on cadbfb1;
c8baedc's flow does the same as each of those at its stage, and the partition's stage
stamps were written by hand after a second global route had started by mistake (the run
record says how). The RTL, bench, constraints and sign-off configurations are those of
dcc6e93. The RTL is frozen at 91551bd, with the changes that the specification lists. The
die is 4,504.64 x 2,308.00 um. The layout picture is of run 27.

Both sign-offs end in SIGNOFF OPEN, each with 28 checks passed, `size` open at both levels
and `levels` at the top. Neither level is signed off, because both miss the specification's
planned size of 17,000 and 12,000 cells, which `size` allows 1.5 times, with 37,052 and
19,290 logic cells. Flat timing meets setup and hold in both modes and the clock budgets:
the spread of `clk_core` over both levels' registers is 0.572 ns, against at most 0.870 ns
(0.919 ns in run 27). The stricter antenna deck passes both levels' GDS, with two gates
inside the partition at 201.1 that stand (run 27: two gates at 236.3 at the top). Of the
project scripts, scan shift, four-state, flat timing, targets, the sustained run on the RTL
and on both final netlists, the hand-off views and the withdrawn-shape check passed in `make
signoff`, which was stopped in its last step, the antenna check, that had run by hand. Still
open are the size and the placement by region (signoff/pending).
Every figure below is from run 28 unless a row names another run.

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
| routed setup / hold, `sch_port` | met | +0.276 ns / 0.050 ns | whole sign-off |
| routed setup / hold, `mirabelle_sch` | met | +0.198 ns / 0.079 ns | whole sign-off |
| DRC, LVS, IR, antennas, electrical | clean | clean at both levels (the top without the kit's extra DRC rules) | whole sign-off |
| antennas with a diode counted from the layer where it joins | at most 200, up to 220 may stand | partition: 2 gates at 201.1, pass; top: the same 2 gates inside the partition (reported in cell `sch_port`), none of the top's own, pass | `make antenna-strict`'s script, by hand on each trimmed GDS |
| placed setup slack, slow corner | no worse than -0.43 ns | partition +0.156 ns, top +0.220 ns | the flow's placement report |
| global-route estimate against sign-off's extraction before the ECO | within 0.3 ns | partition +0.307 / +0.292 ns; top +0.336 / +0.210 ns, 0.126 ns apart | the flow's global-route report; sign-off timing in each ECO stage |
| ECO estimate against sign-off's extraction of its result | within 0.15 ns | partition +0.266 / +0.276 ns, top +0.210 / +0.198 ns | the ECO's log; sign-off timing in each trim stage |
| trim estimate against sign-off | within 0.05 ns | partition +0.276 / +0.276 ns, top +0.198 / +0.198 ns | the trim's log; whole sign-off |
| scan shift | every chain | sch_port 2 x 4,342 and top 11 chains pass | `make scan-shift` |
| four-state reset | no unknown control output | pass | `make four-state` |
| flat timing, `func` and `shift` | met | `func` slow: setup +0.198 ns, hold 0.161 ns; fast: setup 1.783 ns, hold 0.050 ns; `shift` met at both corners | `make flat-timing` |
| `clk_core` latest register, slow corner, both levels flat | at most 5.0 ns | 4.699 ns (top registers 4.127 to 4.449 ns, partition registers 4.215 to 4.699 ns) | `make flat-timing` (`scripts/flat_timing/budgets.py`) |
| `clk_core` spread over both levels' registers | at most 0.870 ns | 0.572 ns (0.919 ns in run 27) | same |
| middles of the two levels' register arrivals | at most 0.261 ns | 0.169 ns | same |
| utilization, partition / top's own area | at most 0.70 | 0.598 / 0.449 | `make targets` |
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
  extraction. Since run 22 the ECO judges its result after legalisation. The
  partition's ECO estimate read +0.266 ns against sign-off's +0.276 ns on its routed result in
  run 28, and the top's +0.210 ns against +0.198 ns. The top's trim still works to
  a slew limit 3% inside the library's, and moves a clock sink rather than buffering a clock
  net. In run 28 it estimated +0.198 ns, and sign-off read +0.198 ns.
- `report_check_types -violators` in the trim's session left out an SRAM output 0.19 fF over
  its limit (run 19) and a register output 0.7 fF over (run 23). So the trim now buffers every
  signal net whose driver carries more than 98% of its capacitance limit, as the full listing
  of capacitance checks gives it. Its second pass buffers those nets a second time, because
  the driver keeps the split net's routed extraction. In run 24 one partition net and four top
  nets got two `buf_8` each, where one would do, in run 26 two top nets, in run 27 five and
  in run 28 one.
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
  taken at an ideal clock slew at its pin. That estimate reads the trunk's feed 0.02 to
  0.03 ns a section slower than the global route, and left the east partition pins 0.24 ns
  early at sign-off in run 27 (spread over both levels 0.919 ns). Since commit e2ab442 the
  pins are set again on the global route's parasitics before global routing. In run 28 they
  read 2.161 to 2.231 ns at sign-off, the spread is 0.572 ns, and the middles of the two
  levels lie 0.169 ns apart, inside the 0.261 ns budget: the partition's registers lie 0.13 ns
  further beyond their pin in flat timing than in the partition's own slow view, which sets
  the target, and that difference was not traced. The tree builder still balances the gated
  branches behind a tap coarsely, and the top's ECO puts delay buffers ahead of clock gates.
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
- Top-level mutants that still survive, within the bar (runs 26 to 28): the reset
  controller's `flush_start` reset (clocks run during every reset of the bench, so the
  register is cleared by its logic), the free map's bank choice, bit 2 of port 2's time input
  (a rollover 4 cycles early or late) and port 2's free count of heap node 63 never counting
  up, which the steering by the larger free count of two siblings hides in fills and drains.
  The key compare's carry terms (`sch_heap.v` line 61) survive among the control mutants.
- The top's clock tree cannot be built on the partition's placed timing view, whose clock pin
  carries the partition's unbuffered clock net (11.3 pF), so the top waits for the routed view.
- `signoff` does not see antennas across a partition's or an SRAM's edge. Each level puts a
  diode beside each gate that its signal inputs drive and a diode at each SRAM input pin, and
  the top also at the partition pins and beside the gates of partition outputs
  (flow/tcl/antenna_diodes.tcl). Before global routing the gates without one are padded and
  the level legalised, and each diode then abuts its gate in its row or one or two rows away.
  The step runs again after the global route's repairs and in each ECO round. In run 28
  every gate had a diode within 4 um after the global route at the top, and 5 of the
  partition's gates had none nearer than 12 um; the padding after the repairs moved 17
  partition gates from their diodes, which then got second ones, and each later round adds
  another legalised diode for a gate that it cannot serve beside it (5 gates at the
  partition, 3 at the top). `make antenna-strict` reads the kit's deck with a diode counted
  only from the layer where it joins: in run 28 both levels' GDS pass, with 2 gates at 201.1
  inside the partition, which stand (run 27: 2 gates at 236.3 at the top). The clock pins
  have no diode.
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
