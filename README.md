# Mirabelle-SCH

Mirabelle-SCH is the egress deadline scheduler of a cell-site backhaul router with four 10 Gb/s
uplinks, in IHP SG13G2 at 115 MHz. The top level `mirabelle_sch` stamps each descriptor with a
deadline from its flow's rate and latency budget and dispatches it to one of four copies of the
hardened port partition `sch_port`, which sorts it in a frame ring and a pipelined heap of 255
nodes and hands it to the egress traffic manager on request. There are 18 SRAM macros.

![routed top level, run 24](doc/layout_small.png)

Run 24 is one `make signoff` at 8 threads from an empty build folder (runs/16_run24.rst). It
was started on commit 02aadcd, whose flow and sign-off inputs every stage and both
sign-offs ran on. Three minutes in, the checkout was brought to commit 202a46a, which
changes only the project's scripts, their tests and the documents, and the project's scripts
ran on that. The RTL is frozen at 91551bd, with the changes that the specification lists,
and the bench is that of 7e08c7d. The die is 4,504.64 x 2,308.00 um.

The partition's `signoff run` ends in SIGNOFF PASS with 29 checks. The top's, as
`make signoff` ran it, ended in SIGNOFF FAIL. Its only failed item was the pending row for
run 23's over-limit pin, under which nothing failed any more. Commit 971dcc4 removes that row.
The top's `signoff run` on the same layout then ends in SIGNOFF PASS with 30 checks, `levels`
and the five outline goals among them. Every project script passed: scan shift, four-state,
flat timing with the specification's clock budgets, targets, the sustained run, the hand-off
views and the withdrawn-shape check. Run 24's top global-route estimate lay 0.492 ns from
sign-off before the ECO, against the 0.3 ns allowed, and run 25 below mends that. Still open
are the placement by region and the kit's stricter antenna deck (signoff/pending). Every figure below is from run 24 unless a
row names another run.

Since commit 8a3a24c, the top's placement puts a buffer behind every scan hop over 200 um
(`flow/tcl/scan_hop_buffers.tcl`), so the top that `make signoff` now builds is not run 24's.
Run 25 redid that top from its placement in a copy of run 24's build folder, through its
ECO, trim and GDS (runs/16_run24.rst). Its global route read +0.327 ns against +0.237 ns on
sign-off's extraction before the ECO. That is 0.090 ns apart, where run 24 was 0.492 ns
apart. Its whole `signoff run` ends in SIGNOFF PASS with 31 checks, setup +0.235 ns and hold
0.073 ns. Flat timing in `func` meets setup and hold at both corners and the clock budgets
(middles 0.014 ns apart), as it does in `shift`. Scan shift passes on all 11 top chains
through the hop buffers, and four-state passes. Run 25 is not a clean-checkout
`make signoff`, and targets, the sustained run and the hand-off were not run on it.
After run 25 the script finds each hop's driver with the stitch's own `driver_of`; on run
24's placed top it then lists the same 13 hops as before, and no stage was run again.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| ingress | at least 1.0 descriptor per cycle | 1.000 | bench `+test=workload` in each level's sign-off; `+test=sustained` over two ring turns on RTL and final netlists (runs/09_sustained.rst) |
| heap operations, lowest port | at least 0.5 per cycle | 0.500 | same |
| drain | at least 0.5 per cycle | 0.500 | same |
| dequeue latency | at most 6 cycles | 6 | same |
| coverage, lines and branches | at least 90% | pass at both levels | whole sign-off of each level |
| mutants | 26 of 30 and 14 of 20 | pass at both levels | same |
| size | about 17,000 cells per partition and 12,000 of the top's own, about 80,000 in all; `size` allows 1.5 times in logic cells, buffers and ties aside (25,500 and 18,000) | 40,176 synthesized cells per partition and 20,365 in the top, about 181,000 in all (37,053 and 19,060 logic cells), a miss at both levels (signoff/pending) | run 24, sign-off's `synth_cells`; logic cells from run 17, whose synthesized counts were the same |
| outline (`die_area_um2`) | 2,048,830 um2 (partition), 10,396,710 um2 (top) | 2,048,829 / 10,396,709 um2 | whole sign-off of each level |
| routed setup / hold, `sch_port` | met | +0.323 ns / 0.049 ns | whole sign-off |
| routed setup / hold, `mirabelle_sch` | met | +0.224 ns / 0.072 ns | whole sign-off (commit 971dcc4, on run 24's layout) |
| DRC, LVS, IR, antennas, electrical | clean | clean at both levels (the top without the kit's extra DRC rules) | whole sign-off |
| placed setup slack, slow corner | no worse than -0.43 ns | partition +0.331 ns, top +0.451 ns | the flow's placement report |
| global-route estimate against sign-off's extraction before the ECO | within 0.3 ns | partition +0.240 / +0.080 ns; top +0.303 / -0.189 ns, a miss (a scan-chain hop of 1,030 um, runs/16_run24.rst); run 25, with the hop buffers: top +0.327 / +0.237 ns | the flow's global-route report; sign-off timing in each ECO stage |
| ECO estimate against sign-off's extraction of its result | within 0.15 ns | partition +0.323 / +0.323 ns, top +0.170 / +0.252 ns | the ECO's log; sign-off timing in each trim stage |
| trim estimate against sign-off | within 0.05 ns | partition +0.323 / +0.323 ns, top +0.252 / +0.224 ns | the trim's log; whole sign-off |
| scan shift | every chain | sch_port 2 x 4,340 and top 11 chains pass | `make scan-shift` |
| four-state reset | no unknown control output | pass | `make four-state` |
| flat timing, `func` and `shift` | met | `func` slow: setup +0.218 ns, hold 0.197 ns; fast: setup 1.712 ns, hold 0.051 ns; `shift` met at both corners | `make flat-timing` |
| `clk_core` latest register, slow corner, both levels flat | at most 5.0 ns | 4.652 ns (top registers 4.033 to 4.422 ns, partition registers 3.948 to 4.652 ns) | `make flat-timing` (`scripts/flat_timing/budgets.py`) |
| `clk_core` spread over both levels' registers | at most 0.870 ns | 0.704 ns | same |
| middles of the two levels' register arrivals | at most 0.261 ns | 0.072 ns (run 23: 0.285 ns by `make targets`' sum, which counted a driving cell twice) | same |
| utilization, partition / top's own area | at most 0.70 | 0.601 / 0.451 | `make targets` |
| sign-off, both levels | SIGNOFF PASS | partition PASS (29 checks); top PASS (30 checks, commit 971dcc4, on run 24's layout); both `--release` PASS in run 18 on release 1.0 | whole `signoff run` |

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
  extraction. Since run 22 the ECO judges its result after legalisation. In run 24 the
  partition's ECO estimate equalled sign-off's setup slack of its routed result
  (+0.323 ns). The top's read +0.170 ns against +0.252 ns at sign-off, inside the 0.15 ns
  allowed and on the pessimistic side. The top's trim still works to a slew limit 3% inside
  the library's, and moves a clock sink rather than buffering a clock net. In run 24 it
  estimated +0.252 ns against +0.224 ns at sign-off.
- `report_check_types -violators` in the trim's session left out an SRAM output 0.19 fF over
  its limit (run 19) and a register output 0.7 fF over (run 23). So the trim now buffers every
  signal net whose driver carries more than 98% of its capacitance limit, as the full listing
  of capacitance checks gives it. Its second pass buffers those nets a second time, because
  the driver keeps the split net's routed extraction. In run 24 one partition net and four top
  nets got two `buf_8` each, where one would do.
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
  Flat timing reads the middles of the two levels' register arrivals 0.072 ns apart, inside
  the 0.261 ns budget. The tree builder still balances the gated branches behind a tap
  coarsely, and the top's ECO puts delay buffers ahead of clock gates (46 in run 24).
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
- Top-level mutants that still survive, within the bar (run 17): the heap's subtree counts
  (`sch_heap.v` lines 723 and 724), the key compare's carry terms (line 61), the reset
  controller's `flush_start` reset, the free map's bank choice and one bit of the partition's
  time input.
- The top's clock tree cannot be built on the partition's placed timing view, whose clock pin
  carries the partition's unbuffered clock net (11.3 pF), so the top waits for the routed view.
- `signoff` does not see antennas across a partition's edge. The top puts diodes at the
  partition pins before routing. The kit's stricter antenna deck, run by hand on the top's
  GDS, read gate ratios of 293, 790, 473 and 473 in runs 21 to 24 against 200, where up to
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
