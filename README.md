# Mirabelle-SCH

Mirabelle-SCH is the egress deadline scheduler of a cell-site backhaul router with four 10 Gb/s
uplinks, in IHP SG13G2 at 115 MHz. The top level `mirabelle_sch` stamps each descriptor with a
deadline from its flow's rate and latency budget and dispatches it to one of four copies of the
hardened port partition `sch_port`, which sorts it in a frame ring and a pipelined heap of 255
nodes and hands it to the egress traffic manager on request. There are 18 SRAM macros.

![routed top level, run 23](doc/layout_small.png)

Run 23 is one `make signoff` at 8 threads on commit cc5c416, whose flow and sources the
figures below are from (the RTL frozen at 91551bd with the changes listed in the
specification, and the bench of 7e08c7d). It ran in the build folder of run 22 (commit
c30268c), itself a copy of run 21's, so that a stage ran again only where its inputs'
content had changed. The partition was redone from its timing ECO on in run 22, and its
earlier stages are run 21's, built from an empty folder on commit 5ded4ed
(runs/14_run21.rst). Run 23 redid the top from its synthesis. The die is 4,504.64 x
2,308.00 um. Since run 21 the ECO judges its result after legalisation, on estimates of the
nets that it changed, and the top's `clk_core` and `clk_pp` run on a designed trunk
(runs/15_run22.rst). The partition's whole `signoff run` ends in
SIGNOFF PASS with 29 checks (run 22, with figures equal to run 21's). The top's ends in
SIGNOFF FAIL on one check of 30, `electrical`: the Q pin of
`g_lane[0].u_dispatch.send_entry[14]` drives 300.7 fF against its 300 fF limit at the slow
corner (signoff/pending). Every other check of the top passed, `levels` and the five
outline goals among them, with setup +0.224 ns and hold 0.072 ns. Run 21 (commit 5ded4ed) is
the last run in which both levels signed off. Release 1.0 (commit 175d055, run 18) is described
below. Every figure below is from run 23 unless a row names another run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| ingress | at least 1.0 descriptor per cycle | 1.000 | bench `+test=workload` in each level's sign-off; `+test=sustained` over two ring turns on RTL and final netlists (runs/09_sustained.rst) |
| heap operations, lowest port | at least 0.5 per cycle | 0.500 | same |
| drain | at least 0.5 per cycle | 0.500 | same |
| dequeue latency | at most 6 cycles | 6 | same |
| coverage, lines and branches | at least 90% | pass at both levels | whole sign-off of each level |
| mutants | 26 of 30 and 14 of 20 | pass at both levels | same |
| size (logic cells, buffers and ties aside) | at most 1.5 x 34,000 (partition), 1.5 x 24,000 (top) | pass at both levels | same |
| outline (`die_area_um2`) | 2,048,830 um2 (partition), 10,396,710 um2 (top) | 2,048,829 / 10,396,709 um2 | same |
| routed setup / hold, `sch_port` | met | +0.323 ns / 0.049 ns | whole sign-off (run 22) |
| routed setup / hold, `mirabelle_sch` | met | +0.224 ns / 0.072 ns | whole sign-off |
| DRC, LVS, IR, antennas, electrical | clean | clean at both levels (the top without the kit's extra DRC rules), except one pin of the top at 300.7 fF against 300 fF | whole sign-off |
| placed setup slack, slow corner | no worse than -0.43 ns | partition +0.331 ns (run 21), top +0.451 ns | the flow's placement report |
| global-route estimate against sign-off's extraction before the ECO | within 0.3 ns | partition +0.240 / +0.080 ns (run 21); top +0.303 / -0.189 ns, a miss | the flow's global-route report; sign-off timing in each ECO stage |
| ECO estimate against sign-off's extraction of its result | within 0.15 ns | partition +0.323 / +0.323 ns (run 22), top +0.170 / +0.252 ns | the ECO's log; sign-off timing in each trim stage |
| trim estimate against sign-off | within 0.05 ns | top +0.252 / +0.224 ns | the trim's log; whole sign-off |
| scan shift | every chain | sch_port 2 x 4,340 and top 11 chains pass | `make scan-shift` |
| four-state reset | no unknown control output | pass | `make four-state` |
| flat timing, `func` and `shift` | met | `func` slow: setup +0.218 ns, hold 0.197 ns; fast: setup 1.712 ns, hold 0.051 ns; `shift` met at both corners; `clk_core` insertion 3.006 to 4.652 ns at the slow corner (run 21: 3.892 to 5.741 ns) | `make flat-timing` |
| utilization, partition / top's own area | at most 0.70 | 0.601 / 0.451 | `make targets` |
| insertion difference across the levels | at most 0.261 ns | 0.285 ns, a miss (top registers 4.033 to 4.422 ns; partition pins 1.929 to 2.150 ns, its registers 2.261 to 2.685 ns beyond); 0.011 ns in run 21 | same |
| sign-off, both levels | SIGNOFF PASS | partition PASS (29 checks, run 22); top FAIL on `electrical` alone (29 of 30 checks passed); both levels PASS in run 21, both `--release` PASS in run 18 on release 1.0 | whole `signoff run` |

Open items that `signoff` judges stand in signoff/pending, and the misses of the project's own
scripts stand there too, under keys that begin with `project:`. The run records, with the
report lines behind each figure, are in runs/.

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
  extraction. Since run 22 the ECO judges its result after legalisation. The partition's ECO
  estimate equalled sign-off's setup slack of its routed result (+0.323 ns, run 22), and the
  top's read +0.170 ns against +0.252 ns at sign-off (run 23), inside the 0.15 ns allowed
  and on the pessimistic side. Run 22's top figures lacked the trunk's parasitics and are no
  measure of its layout. The top's trim
  still works to a slew limit 3% inside the library's, and moves a clock sink rather than
  buffering a clock net. In run 23 the top's trim estimated
  +0.252 ns against +0.224 ns at sign-off.
- `report_check_types -violators` in the trim's session left out an SRAM output 0.19 fF over
  its limit, so the trim buffers SRAM outputs above 98% of the 64 fF limit. Other pins that
  close on their limit could be missed the same way.
- The top's placement follows no regions (`project:placement:regions`). The placer charges
  the core's whole area without rows to every fence, so each fence's target density is
  negative and placement diverges at its first step. A second timing-driven placement from
  the core's centre levelled the spine's sections (0.520 to 0.588 dense) and took the placed
  slack from +0.451 to +0.699 ns in run 22, but it spread the ingress FIFO's `clk_pp` pin
  registers over 1.3 mm, whose leaf clock slews then failed sign-off, so it is off
  (`TOP_SECOND_PLACEMENT = 0`). The ingress FIFO spans about 2.4 mm of the spine.
- The top's clock trunk is balanced on the placement estimate, and on sign-off's extraction
  the east partition pins came out about 0.3 ns earlier, so the cross-level difference of the
  register middles was 0.285 ns against 0.261 ns in run 23 (`project:targets:cross_level`). The specification states a
  budget for the cross-level difference of the register middles only, not for the
  insertion or its spread (`project:clock:budgets`). The tree builder still balances the
  gated branches behind a tap coarsely, and the top's ECO put 24 delay buffers ahead of
  clock gates in run 22 (64 in run 21). The trunk named its buffers and nets alike in run
  22, which stopped sign-off's netlist reads, and the renamed trunk is first signed off in
  run 23.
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
  rather than read from its Liberty. Mending them changes the tree, ECO and trim stages and
  needs a rebuild.
- The two outline scripts repeat the loop that counts flops at their scan twins' area.
- The comment in the partition's `config.mk` on the repair margins still says that
  sign-off extracts 12% more capacitance than the flow estimates; the fitted RC now carries
  that factor. It was not changed, since that would redo every partition stage from the
  floorplan. The top's comment was corrected in run 22.
- The fitted RC was fitted on run 18's trimmed layouts at the slow corner only, and every
  corner of the flow reads it. The partition's global-route estimate was 0.160 ns optimistic
  in run 21, against 0.041 ns with the platform's values in run 19.
- Top-level mutants that still survive, within the bar (run 17): the heap's subtree counts
  (`sch_heap.v` lines 723 and 724), the key compare's carry terms (line 61), the reset
  controller's `flush_start` reset, the free map's bank choice and one bit of the partition's
  time input.
- The top's clock tree cannot be built on the partition's placed timing view, whose clock pin
  carries the partition's unbuffered clock net (11.3 pF), so the top waits for the routed view.
- `signoff` does not see antennas across a partition's edge. The top puts diodes at the
  partition pins before routing. The kit's stricter antenna deck, run by hand on the top's
  GDS, read gate ratios of 293, 790 and 473 in runs 21, 22 and 23 against 200, where up to
  220 may stand, most near the partitions' edge (`project:antenna:strict`).
- The withdrawn-shape check reads netlists, LEF, Liberty, DEF and SPICE files, compressed or
  not, but not GDS, databases or SPEF, and it cannot see the withdrawn macro under another name.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, OpenSTA (`sta`), KLayout, the IHP SG13G2 PDK at
`$PDK_ROOT`, and Python 3 with pytest.

## Commands

    make test        # the test command (CI): model tests; the targets, four-state, sustained,
                     # hand-off and withdrawn-shape checks, each with its refusals; the stamp's
                     # range proof on rtl/sch_stamp.v; signoff lock/design/bench, coverage and
                     # mutants on both levels; the partition flow through global placement with
                     # its checks; signoff --early on both levels
    make signoff     # both levels from the RTL to GDS with the timing ECO and trim, signoff run
                     # on sch_port and mirabelle_sch, then scan shift, four-state, flat timing,
                     # targets, the sustained run, the hand-off views and the withdrawn-shape check
    make handoff     # GDS, LEF, Liberty per corner, netlists, SPEF per corner and a stand-alone
                     # SDC per mode of both levels, with a manifest, into build/handoff
    make sustained   # the sustained run on the RTL and on both levels' final netlists
    make place       # both levels through placement
    make unit-test   # unit benches of the heap, the partition and the top

The flow's stages are targets of flow/Makefile: `final-sch_port` (clock tree, global and
detailed route, fill and GDS), `eco-sch_port` (timing ECO on sign-off's extraction),
`trim-sch_port` (a second round on the extraction of the ECO's result), `views-sch_port`
(abstract, one timing view per corner and the register insertion), then `final-mirabelle_sch`,
`eco-mirabelle_sch` and `trim-mirabelle_sch`. A stage runs again only when the content of its
inputs changes. Documents are in doc/, run records in runs/.
