# Mirabelle-SCH

Mirabelle-SCH is the egress deadline scheduler of a cell-site backhaul router with four 10 Gb/s
uplinks, in IHP SG13G2 at 115 MHz. The top level `mirabelle_sch` stamps each descriptor with a
deadline from its flow's rate and latency budget and dispatches it to one of four copies of the
hardened port partition `sch_port`, which sorts it in a frame ring and a pipelined heap of 255
nodes and hands it to the egress traffic manager on request. There are 18 SRAM macros.

![placed top level](doc/layout_small.png)

The design is not signed off. The RTL is frozen at commit 91551bd, with the later changes and
their reasons listed in the specification. The partition of run 12 (RTL 7d00d8a) is routed with
0 router violations and has GDS. Its whole `signoff run` ends in SIGNOFF OPEN with 26 checks
passed, DRC and LVS among them, and two open: `slack` (setup -0.313 ns at 3 endpoints after the
timing ECO) and `rtl` (37 registers whose merged bits the check cannot find, taken out in
commit eb57f4e, which no layout has yet). The top of run 15 (flow of 9978bf5, on run 12's
partition) is routed with 0 router violations and has GDS, without its timing ECO. Its `signoff
run` before the ECO passes `routing`, `lvs`, `gatesim`, `rtl`, `crossings`, `ir`, `mutants` and
the rest that had finished, and fails `slack` (setup -1.251 ns at 29 endpoints, hold -0.094 ns)
and `electrical`. Its `drc` had not finished when the session closed, so the top has no verdict
of run 15. Every open item stands in signoff/pending.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| ingress | at least 1.0 descriptor per cycle | 1.000 | bench `+test=workload`, partition sign-off of run 12 (RTL 7d00d8a) and top sign-off of run 11 |
| heap operations | at least 0.5 per cycle | 0.500 | same |
| drain | at least 0.5 per cycle | 0.500 | same |
| dequeue latency | at most 6 cycles | 6 | same |
| coverage, lines and branches | at least 90% | pass at both levels | partition run 12, top run 11, whole sign-off |
| mutants | 26 of 30 and 14 of 20 | pass at both levels | same |
| size (logic cells, buffers and ties aside) | at most 1.5 x 34,000 (partition), 1.5 x 24,000 (top) | 37,238 / 19,030 | `signoff run`, partition run 12, top run 9 |
| placed setup slack, slow corner | no worse than -0.43 ns | partition -0.393 ns (run 9), top -0.037 ns on the routed views (run 15) | `scripts/placed_timing.sh LEVEL func` for run 9, the flow's placement report for run 15 |
| routed setup / hold, `sch_port` | met | -0.313 ns at 3 endpoints / 0.011 ns | run 12 with its ECO, whole `signoff run` |
| routed setup / hold, `mirabelle_sch` | met | -1.251 ns at 29 endpoints / -0.094 ns at 3 (slow), -0.081 ns at 63 (fast) | run 15 without its ECO, `signoff run -D eco=` |
| DRC, LVS, IR, antennas, `sch_port` | clean | clean | run 12, whole `signoff run` |
| scan shift | every chain | sch_port 2 x 4,346 (run 12) and top 11 chains (run 15) pass | `scripts/scan_shift/run LEVEL` |
| four-state reset | no unknown control output | pass | `make four-state`, RTL eb57f4e |
| flat timing, `func` and `shift` | met | `func` slow: setup -1.251 ns, hold -0.114 ns, clk_core insertion 3.46 to 5.43 ns (skew 1.97 ns); `func` fast: setup 1.820 ns, hold -0.100 ns; `shift`: setup met, hold -0.114 / -0.100 ns | `scripts/flat_timing/run`, run 15 top with run 12's partition, both on sign-off's parasitics |
| utilization, top's own area / partition | at most 0.70 | 0.478 / 0.605 | `scripts/targets/run`, run 15 top and run 12 partition |
| insertion difference across the levels | at most 0.261 ns | 2.103 ns (fail; the script leaves out the top tree's delay to the partition pins) | same |
| sign-off, both levels | SIGNOFF PASS | partition SIGNOFF OPEN (run 12), top without a verdict (run 15, `drc` not finished) | whole `signoff run` |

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
- The top's timing ECO has not run on a top since run 11, where its incremental detailed
  routing took 45 minutes to reach 4 violations and its antenna round was stopped.
- The top's ingress FIFO (16 words of 80 bits in flops) spreads over 2.2 mm of the spine, and
  its read multiplexer is the top's worst path in every run: -3.33 ns on sign-off's
  extraction in run 11 and -1.25 ns in run 15, both before the ECO.
- Timing repair in the flow strings chains of up to fifty single-load `rebuffer` cells along
  a path (run 12: placement -1.465 ns at the partition). The ECO takes them out (70 in run
  12), but the stages between see the chains.
- The partition's remaining setup miss (-0.313 ns, run 12) is a path of 40 gates from the
  drain's walk counter through the enqueue classification and the frame ring's list select.
  Whether a second ECO round closes it has not been tried.
- The partition's `rtl` failure of runs 11 and 12 came from the frame ring's `beyond_limit`
  register, four bits of which synthesis merged into equal bits of `late_limit`. Commit
  eb57f4e removes the register, and no layout has that change yet.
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
