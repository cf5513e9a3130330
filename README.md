# Mirabelle-SCH

Mirabelle-SCH is the egress deadline scheduler of a cell-site backhaul router with four 10 Gb/s
uplinks, in IHP SG13G2 at 115 MHz. The top level `mirabelle_sch` stamps each descriptor with a
deadline from its flow's rate and latency budget and dispatches it to one of four copies of the
hardened port partition `sch_port`, which sorts it in a frame ring and a pipelined heap of 255
nodes and hands it to the egress traffic manager on request. There are 18 SRAM macros.

![placed top level](doc/layout_small.png)

The design is not signed off. The RTL is frozen at commit 91551bd, with the later changes and
their reasons listed in the specification. Run 16 (`make signoff` started on commit 65a80a1,
with the ECO of cf2c675) built both levels from synthesis to GDS through their timing ECOs,
each routed with 0 router violations. The partition's whole `signoff run` ends in SIGNOFF FAIL
with 26 checks passed, DRC and LVS among them: `slack` is open (setup -1.034 ns at 16
endpoints, hold met), and `rtl` fails only because its pending row had become stale, and that
row is gone. The top's whole `signoff run` ends in SIGNOFF FAIL with 25 checks passed:
`slack` (setup -0.395 ns at 28 endpoints, hold -0.020 ns at 4) and `electrical` (7 pins) are
open; `drc` has no verdict, since its latch-up deck ran past the 180-minute time-out, and the
decks that finished mark off-grid pins inside the kit's SRAMs and a 0.91 um gap between the
flow table's macros; `lvs` erred on the partition while the partition's sign-off ran beside it
(alone afterwards it passed), and `levels` fails since the partition's own verdict is not PASS.
Every open item stands in signoff/pending.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| ingress | at least 1.0 descriptor per cycle | 1.000 | bench `+test=workload`, partition sign-off of run 16 |
| heap operations | at least 0.5 per cycle | 0.500 | same |
| drain | at least 0.5 per cycle | 0.500 | same |
| dequeue latency | at most 6 cycles | 6 | same |
| coverage, lines and branches | at least 90% | pass at both levels | run 16, whole sign-off of each level |
| mutants | 26 of 30 and 14 of 20 | pass at both levels | same |
| size (logic cells, buffers and ties aside) | at most 1.5 x 34,000 (partition), 1.5 x 24,000 (top) | 37,053 / 18,899 | `signoff run`, run 16 |
| placed setup slack, slow corner | no worse than -0.43 ns | partition -1.417 ns (missed), top -0.158 ns on the routed views (run 16); partition -0.393 ns in run 9 | the flow's placement report for run 16, `scripts/placed_timing.sh LEVEL func` for run 9 |
| routed setup / hold, `sch_port` | met | -1.034 ns at 16 endpoints / 0.004 ns | run 16 with its ECO, whole `signoff run`; the ECO of 2c224f1 gave -0.135 ns / 0.001 ns on the same routed partition (trial, `--only timing`) |
| routed setup / hold, `mirabelle_sch` | met | -0.395 ns at 28 endpoints / -0.006 ns at 1 (slow), -0.020 ns at 4 (fast) | run 16 with its ECO, whole `signoff run` |
| DRC, LVS, IR, antennas, `sch_port` | clean | clean | run 16, whole `signoff run` |
| scan shift | every chain | sch_port 2 x 4,340 and top 11 chains pass | `scripts/scan_shift/run LEVEL`, run 16 |
| four-state reset | no unknown control output | pass | `make four-state`, RTL of run 16 |
| flat timing, `func` and `shift` | met | `func` slow: setup -1.033 ns, hold -0.034 ns, clk_core insertion 3.44 to 5.58 ns (skew 2.14 ns); `func` fast: setup 1.848 ns, hold -0.020 ns; `shift`: setup met, hold -0.034 / -0.020 ns | `scripts/flat_timing/run`, run 16, both levels on sign-off's parasitics |
| utilization, top's own area / partition | at most 0.70 | 0.484 / 0.607 | `scripts/targets/run`, run 16 |
| insertion difference across the levels | at most 0.261 ns | 2.165 ns (fail; the script leaves out the top tree's delay to the partition pins) | same |
| sign-off, both levels | SIGNOFF PASS | partition SIGNOFF FAIL (run 16; `rtl` on its stale pending row, `slack` open), top SIGNOFF FAIL (run 16; `lvs` and `levels` failed, `drc` not finished, `slack` and `electrical` open) | whole `signoff run` |

Open items that `signoff` judges are listed in signoff/pending. The run records, with the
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
- The top's timing ECO ran again in run 16, in 13 minutes with sign-off's extraction, and its
  incremental detailed route ended with 0 violations.
- The top's ingress FIFO (16 words of 80 bits in flops) spreads over 2.2 mm of the spine, and
  its read multiplexer was the top's worst path up to run 15 (-1.25 ns before the ECO). The
  tree had clocked its head registers 0.52 ns before the read pointer; with the ECO's
  clock-gate buffers (cf2c675) it is no longer among run 16's failing endpoints.
- The top's worst path in run 16 (-0.395 ns) is 46 gates of the stamp's deadline arithmetic,
  from `u_stamp/read_data` to `u_stamp/delta5`.
- Timing repair in the flow strings chains of single-load `rebuffer` cells along a path, and
  the ECO takes them out. In run 16 it also took out chains that carried long nets (740 um in
  the partition's worst path), which its own estimate did not see: the partition read -0.441
  ns in the ECO and -1.034 ns at sign-off. The ECO of 2c224f1 keeps chains that span more than
  200 um, and on the same routed partition gave -0.135 ns at sign-off (trial, timing only); at
  the top the same trial gave -0.415 ns against -0.395 ns. No full run has used it yet.
- The partition's other long net on its worst path (`ring/_5547_`, a `nand4_1` driving 480 um)
  was long before the ECO as well; placement put the two gates apart.
- Flat timing of run 16 misses hold by 0.034 ns at the slow corner from the input `deq_ready[0]`
  into the dequeue edge's `read_pointer[0]`, a path that the top's own sign-off does not list
  among its misses, and by 0.020 ns at the fast corner on the dispatch path that it does list.
- The top's DRC (run 16) marks NW.b1, NBL.c and NBL.d in the 0.91 um gap between the flow
  table's two macros, which `flow/tcl/mirabelle_sch_macros.tcl` places side by side; the
  placement has not been changed yet. It also marks off-grid Metal1 pin shapes inside the
  partitions' SRAMs, which are in the kit's own layout of those macros and which the
  partition's own check takes as black boxes.
- A second ECO round on the partition (trial) made setup worse, -0.135 ns to -0.442 ns, so
  the flow runs one round.
- Registers behind clock gates that stayed shut during reset kept random start values in
  simulation when the port's reset powered up asserted (the top's gate simulation of run 11,
  22 of 24 runs failed). Commit 7d00d8a opens those gates during reset, and the partition's
  gate simulation passes from every start in run 12, and the top's in run 15.
- Top-level mutants that still survive, within the bar: the heap's subtree counts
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

    make test        # the test command (CI): model tests, targets and four-state checks with
                     # their refusals, kit check, signoff lock/design/bench, coverage and mutants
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
