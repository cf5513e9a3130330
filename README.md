# Mirabelle-SCH

Mirabelle-SCH is the egress deadline scheduler of a cell-site backhaul router with four 10 Gb/s
uplinks, in IHP SG13G2 at 115 MHz. The top level `mirabelle_sch` stamps each descriptor with a
deadline from its flow's rate and latency budget and dispatches it to one of four copies of the
hardened port partition `sch_port`, which sorts it in a frame ring and a pipelined heap of 255
nodes and hands it to the egress traffic manager on request. There are 18 SRAM macros.

![placed top level](doc/layout_small.png)

The design is not signed off. The RTL is frozen at commit 91551bd, with the later changes and
their reasons listed in the specification (the last, 6280ea4, takes the reductions out of the
stamp's finish-time loop). Run 17 (content of commit 166b7ed) built both levels from synthesis
to GDS through their timing ECOs, each routed with 0 router violations and 0 overflow, on a die
of 4,504.64 x 2,308.00 um. The partition's whole `signoff run` ends in SIGNOFF OPEN with 27
checks passed, DRC and LVS among them: only `slack` is open (setup -0.133 ns at 4 endpoints,
hold met). The top's whole `signoff run` ends in SIGNOFF FAIL with 25 checks passed: `drc` and
`lvs` find no fault and fail only because their pending rows had become stale, and those rows
are gone; `slack` (setup -0.192 ns at 5 endpoints, hold met) and `electrical` (6 pins) are open,
and `levels` is open since the partition's own verdict is OPEN, not PASS. At the top the kit's
extra DRC rules are left out, as a release of over 10,000 cells leaves them out
(`[decks] extra_rules = false` in signoff/mirabelle_sch.toml); the partition's run checks its
GDS with them. Every open item stands in signoff/pending.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| ingress | at least 1.0 descriptor per cycle | 1.000 | bench `+test=workload`, partition sign-off of run 17 |
| heap operations | at least 0.5 per cycle | 0.500 | same |
| drain | at least 0.5 per cycle | 0.500 | same |
| dequeue latency | at most 6 cycles | 6 | same |
| coverage, lines and branches | at least 90% | pass at both levels | run 17, whole sign-off of each level |
| mutants | 26 of 30 and 14 of 20 | pass at both levels | same |
| size (logic cells, buffers and ties aside) | at most 1.5 x 34,000 (partition), 1.5 x 24,000 (top) | 37,053 / 19,060 | `signoff run`, run 17 |
| placed setup slack, slow corner | no worse than -0.43 ns | partition -1.417 ns (missed), top -0.050 ns on the routed views (run 17); partition -0.393 ns in run 9 | the flow's placement report for run 17, `scripts/placed_timing.sh LEVEL func` for run 9 |
| routed setup / hold, `sch_port` | met | -0.133 ns at 4 endpoints / 0.003 ns | run 17 with its ECO, whole `signoff run` |
| routed setup / hold, `mirabelle_sch` | met | -0.192 ns at 5 endpoints / 0.011 ns | run 17 with its ECO, whole `signoff run` |
| DRC, LVS, IR, antennas | clean | clean at both levels (the top without the kit's extra rules) | run 17, whole `signoff run` of each level |
| scan shift | every chain | sch_port 2 x 4,340 and top 11 chains pass | `make scan-shift`, run 17 |
| four-state reset | no unknown control output | pass | `make four-state`, RTL of run 17 |
| flat timing, `func` and `shift` | met | `func` slow: setup -0.192 ns, hold -0.048 ns, clk_core insertion 3.48 to 5.52 ns (skew 2.04 ns); `func` fast: setup 1.851 ns, hold 0.003 ns; `shift`: setup met, hold -0.048 / 0.003 ns | `make flat-timing`, run 17, both levels on sign-off's parasitics |
| utilization, top's own area / partition | at most 0.70 | 0.485 / 0.607 | `make targets`, run 17 |
| insertion difference across the levels | at most 0.261 ns | 2.186 ns (fail; the script leaves out the top tree's delay to the partition pins) | same |
| sign-off, both levels | SIGNOFF PASS | partition SIGNOFF OPEN (run 17; `slack` open), top SIGNOFF FAIL (run 17; `drc` and `lvs` on stale pending rows, now removed; `slack`, `electrical` and `levels` open) | whole `signoff run` |

Open items that `signoff` judges are listed in signoff/pending, and the misses of the project's
own scripts stand there too, under keys that begin with `project:`. The run records, with the
report lines behind each figure, are in runs/.

## Known weaknesses

- The top's global placement is chaotic in the spine's thin strips. A largest step of 1.02
  converged in run 11 and diverged in run 12 on a slightly different netlist, and 1.01 is
  kept because it converged there. At the default 10% overflow, run 12 packed the strip under
  the flow table to 96%, and legalisation failed there after the tree. Placement now stops at
  5% overflow, which put that strip at 62% in run 13. Placement is repeated exactly at a
  fixed thread count, so every run of the top is at 8 threads.
- The top did not finish global routing in runs 12 and 13. After the tree, 3,455
  `sg13g2_buf_16` cells (157,000 um2, against 591,000 um2 of cells at placement) filled the
  spine, 1,740 of them in the trees of small gated clocks, and brought the strip under the
  flow table back to 96%. Trees of `sg13g2_buf_8` and west pins below the flow table's
  keep-out (run 15) routed with 0 overflow, but the spine remains full and the settings were
  judged in one run only.
- The top's ECO in run 17 took setup from -1.425 ns (sign-off's extraction of the routed top)
  to -0.192 ns at sign-off, and its incremental detailed route ended with 0 violations. Its
  second electrical pass found 43 nets that the timing repair had left over a limit, and 6
  pins remain over at sign-off, which reads the rerouted nets that the ECO estimated.
- The top's ingress FIFO (16 words of 80 bits in flops) spreads over 2.2 mm of the spine, and
  its read multiplexer was the top's worst path up to run 15 (-1.25 ns before the ECO). The
  tree had clocked its head registers 0.52 ns before the read pointer; with the ECO's
  clock-gate buffers (cf2c675) it is no longer among run 16's failing endpoints.
- The top's worst path in run 16 (-0.395 ns) was the stamp's finish-time loop, from
  `u_stamp/read_data` to `u_stamp/delta5`, which reduced (finish - a) across 30 bits after the
  sum. Commit 6280ea4 reads sign bits of sums instead, and no stamp endpoint misses in run 17.
  The new range tests are proved equal to the specification's ranges by `make stamp-ranges`,
  whose file restates the RTL's expressions beside the specification's: it is a copy, and it is
  not read from `rtl/sch_stamp.v` itself; the bench and the top's mutants test the RTL.
- The top's worst path in run 17 (-0.192 ns at 5 endpoints) runs from the ingress FIFO's head
  word through the refusal decode into the configuration block's refuse counter; a `buf_4` and
  an `inv_8` on it each drive 460 fF.
- Timing repair in the flow strings chains of single-load `rebuffer` cells along a path, and
  the ECO takes them out. In run 16 it also took out chains that carried long nets (740 um in
  the partition's worst path), which its own estimate did not see: the partition read -0.441
  ns in the ECO and -1.034 ns at sign-off. The ECO of 2c224f1 keeps chains that span more than
  200 um; run 17 built the partition with it, -0.133 ns at sign-off. The ECO's own estimate on
  the partition was -0.602 ns, with both corners in one session, so its setup repair works on
  paths that sign-off does not see as failing, and it left the four endpoints of the heap's
  level-6 macro read (-0.133 ns) alone.
- The partition's placed slack (-1.417 ns) misses the placement target of -0.43 ns; the routed
  layout closes to -0.133 ns only through the ECO.
- Flat timing of run 17 misses hold by 0.048 ns at the slow corner into the dequeue edge's
  `g_lane[1].u_deq_edge.taken`, a path that the top's own sign-off does not list among its
  misses (hold met there), and setup by 0.192 ns on the path that it does list.
- The top's DRC of run 16 marked NW.b1, NBL.c and NBL.d in the 0.91 um gap between the flow
  table's two macros; they stand 4.75 um apart since e051133, and run 17's DRC has no marker.
  Run 16 also marked off-grid Metal1 pin shapes inside the partitions' SRAMs (the kit's own
  layout of those macros), read because the partition's own run had not yet passed; in run 17
  the partition's passed run made the top take the partition as a black box.
- The kit's extra DRC rules, the latch-up deck among them, are not run on the top (its own
  cells in the spine and the flow-table macros' surroundings), as at a release of over 10,000
  cells; in run 16 the latch-up deck had not ended after 180 minutes. The partition's run
  checks its GDS with them.
- In run 17 no single `make signoff` ran end to end: the stages and both sign-offs ran by
  their own targets (see runs/08_run17.rst), after a first `make signoff` at another job count
  had started the partition's finished sign-off again. The job count is now kept out of the
  stage's command. Run 16 is the last run of `make signoff` from synthesis to its scripts.
- The ECO stage's inputs (the content that decides whether it runs again) are `eco.sh`,
  `eco.tcl` and the SDC, not the scripts that `eco.tcl` sources (`fastroute.tcl`,
  `global_route_layers.tcl`, `scan_port_buffers.tcl`); a change to those alone does not redo
  the ECO. The two outline scripts repeat the loop that counts flops at their scan twins' area.
- A second ECO round on the partition (trial) made setup worse, -0.135 ns to -0.442 ns, so
  the flow runs one round.
- Registers behind clock gates that stayed shut during reset kept random start values in
  simulation when the port's reset powered up asserted (the top's gate simulation of run 11,
  22 of 24 runs failed). Commit 7d00d8a opens those gates during reset, and the partition's
  gate simulation passes from every start in run 12, and the top's in run 15.
- Top-level mutants that still survive, within the bar (run 17): the heap's subtree counts
  (`sch_heap.v` lines 723 and 724), the key compare's carry terms (line 61), the reset
  controller's `flush_start` reset, the free map's bank choice and one bit of the partition's
  time input.
- The top's clock tree cannot be built on the partition's placed timing view, whose clock pin
  carries the partition's unbuffered clock net (11.3 pF), so the top waits for the routed view.
- `signoff` does not see antennas across a partition's edge. The top puts diodes at the
  partition pins before routing (1,109 in run 15), and the kit's stricter antenna deck has not
  been run on the top's GDS.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, OpenSTA (`sta`), KLayout, the IHP SG13G2 PDK at
`$PDK_ROOT`, and Python 3 with pytest.

## Commands

    make test        # the test command (CI): model tests, targets and four-state checks and
                     # the stamp's range proof, each with its refusal, kit check, signoff lock/design/bench, coverage and mutants
                     # on both levels, the partition flow through global placement with its
                     # checks, and signoff --early on both levels
    make signoff     # both levels from the RTL to GDS with the timing ECO, signoff run on
                     # sch_port and mirabelle_sch, scan shift, four-state, flat timing, targets
    make place       # both levels through placement
    make unit-test   # unit benches of the heap, the partition and the top

The flow's stages are targets of flow/Makefile: `final-sch_port` (clock tree, global and
detailed route, fill and GDS), `eco-sch_port` (timing ECO on sign-off's extraction, final
report and GDS), `views-sch_port` (abstract and one timing view per corner), then
`final-mirabelle_sch` and `eco-mirabelle_sch`. Documents are in doc/, run records in runs/.
