# Mirabelle-SCH

Mirabelle-SCH is the egress deadline scheduler of a cell-site backhaul router with four 10 Gb/s
uplinks, in IHP SG13G2 at 115 MHz. The top level `mirabelle_sch` stamps each descriptor with a
deadline from its flow's rate and latency budget and dispatches it to one of four copies of the
hardened port partition `sch_port`, which sorts it in a frame ring and a pipelined heap of 255
nodes and hands it to the egress traffic manager on request. There are 18 SRAM macros.

![routed top level, run 18](doc/layout_small.png)

Run 18 built both levels from synthesis to GDS on the RTL frozen at 91551bd (with the changes
listed in the specification) and the bench of 7e08c7d, through each level's timing ECO and trim
round, on a die of 4,504.64 x 2,308.00 um. The partition's layout is that of commit 80c634d's
flow and the top's that of 5966bb5 (its trim at a tightened slew limit). Both levels' whole
`signoff run` end in SIGNOFF PASS, the partition with 29 checks and the top with 30, with
`levels` and the outline goals passing, and both `--release` runs on commit 175d055 end in
SIGNOFF PASS (release section below). The project's own scripts pass (flat timing in both modes at both corners, scan
shift, four-state reset, the targets, the sustained run), except the partition's placed setup
slack, a placement target that stays open in signoff/pending. Every figure below is from run
18 (runs/10_run18.rst), measured with the scripts of commit 175d055, unless a row names another
run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| ingress | at least 1.0 descriptor per cycle | 1.000 | bench `+test=workload` in each level's sign-off, run 18; `+test=sustained` over two ring turns on RTL and final netlists (runs/09_sustained.rst) |
| heap operations, lowest port | at least 0.5 per cycle | 0.500 | same |
| drain | at least 0.5 per cycle | 0.500 | same |
| dequeue latency | at most 6 cycles | 6 | same |
| coverage, lines and branches | at least 90% | pass at both levels | whole sign-off of each level |
| mutants | 26 of 30 and 14 of 20 | pass at both levels | same |
| size (logic cells, buffers and ties aside) | at most 1.5 x 34,000 (partition), 1.5 x 24,000 (top) | pass at both levels | same |
| outline (`die_area_um2`) | 2,048,830 um2 (partition), 10,396,710 um2 (top) | 2,048,829 / 10,396,709 um2 | same |
| routed setup / hold, `sch_port` | met | +0.009 ns / 0.049 ns | whole sign-off |
| routed setup / hold, `mirabelle_sch` | met | +0.036 ns / 0.025 ns | whole sign-off |
| DRC, LVS, IR, antennas, electrical | clean | clean at both levels (the top without the kit's extra DRC rules) | whole sign-off |
| placed setup slack, slow corner | no worse than -0.43 ns | partition -1.417 ns (missed), top -0.050 ns | the flow's placement report |
| scan shift | every chain | sch_port 2 x 4,340 and top 11 chains pass | `make scan-shift` |
| four-state reset | no unknown control output | pass | `make four-state` |
| flat timing, `func` and `shift` | met | `func` slow: setup +0.023 ns, hold 0.066 ns; fast: setup 1.768 ns, hold 0.025 ns; `shift` met at both corners | `make flat-timing` |
| utilization, partition / top's own area | at most 0.70 | 0.607 / 0.485 | `make targets` |
| insertion difference across the levels | at most 0.261 ns | 0.044 ns (top registers 4.973 to 5.542 ns; partition pins at 2.896 ns on average, its registers 2.181 to 2.631 ns beyond) | same |
| sign-off, both levels | SIGNOFF PASS | partition PASS (and `--release` PASS); top PASS | whole `signoff run` |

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
  target of the project's own (signoff/pending).
- `frozen`, `rebuilt` and `faults` are not applicable: no ECO configuration freezes the
  design, no view is committed, and the configurations list no project fault.
- The kit's stricter antenna deck was not run on the top's GDS.

## Known weaknesses

- The flow's global-route estimate reads timing well above sign-off's extraction: 0.55 ns on
  the routed partition and 1.25 ns on the routed top in run 18, while the placement estimate
  on the same partition layout agrees within 8 ps (`scripts/correlation`). It takes each
  layer's RC from the platform's `setRC.tcl` (Metal5 with half the capacitance of Metal2 to
  Metal4, no TopMetal1 entry). Per-layer RC fitted to the extraction is not made, so repair
  after global routing works on optimistic figures and closure rests on the ECO and the trim.
- The ECO times its rerouted nets without extraction (its estimate was 0.47 ns off on the
  partition). The trim round after it times the ECO's routed result on sign-off's extraction
  and agreed with sign-off within 25 ps at both levels in run 18; the trim's own rerouted nets
  are again estimated, which is why the top's trim works to a slew limit 3% inside the
  library's.
- The partition closes setup through useful skew in its trim: three `buf_2` delay the clocks
  of `heap/stage_left[131]` and `[132]` (heap level-6 macro read), and one the clock of the
  flow table's `word0[1]` at the top. The level-6 read (5.44 ns from the macro's clock to its
  data at the slow corner) leaves no margin in that loop.
- The partition's placed slack (-1.417 ns) misses the placement target of -0.43 ns. The heap
  macros' early clock exists only after the tree, so placement and its repair time the
  level-6 and level-7 reads without it; modelling that latency from placement on is not done.
- The top's placement follows no regions. Fences by unit (trial in run 18) made global
  placement diverge, because the west units hold most of the top's area and the strip under
  the flow table is 142 um high. The ingress FIFO spans 22 to 2,200 um and stamping 708 to
  3,045 um of the spine.
- The top's clock tree is the stock builder's, with the partitions' pins set afterwards by
  their register insertion. The top's own registers spread over several nanoseconds of
  insertion, and the tree builder balances gated branches coarsely (508 hold buffers after the
  tree in run 18).
- The top's global placement is chaotic in the spine's thin strips, and its settings (largest
  step 1.01, stop at 5% overflow) came from trials on one netlist. Placement repeats exactly
  at a fixed thread count, so every run of the top is at 8 threads.
- The kit's extra DRC rules, the latch-up deck among them, are not run on the top (its own
  cells in the spine and the flow-table macros' surroundings), as at a release of over 10,000
  cells; in run 16 the latch-up deck had not ended after 180 minutes. The partition's run
  checks its GDS with them.
- No single `make signoff` ran end to end in run 18. The flow stages and both sign-offs ran by
  their own targets while the trim was developed (runs/10_run18.rst), and signoff/pending
  changed after the partition's sign-off, so the next `make signoff` runs that sign-off again.
  Run 16 is the last run of `make signoff` from synthesis to its scripts.
- The two outline scripts repeat the loop that counts flops at their scan twins' area.
- Top-level mutants that still survive, within the bar (run 17): the heap's subtree counts
  (`sch_heap.v` lines 723 and 724), the key compare's carry terms (line 61), the reset
  controller's `flush_start` reset, the free map's bank choice and one bit of the partition's
  time input.
- The top's clock tree cannot be built on the partition's placed timing view, whose clock pin
  carries the partition's unbuffered clock net (11.3 pF), so the top waits for the routed view.
- `signoff` does not see antennas across a partition's edge. The top puts diodes at the
  partition pins before routing, and the kit's stricter antenna deck has not been run on the
  top's GDS.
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
