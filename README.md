# Mirabelle-SCH

Mirabelle-SCH is the egress deadline scheduler of a cell-site backhaul router with four 10 Gb/s
uplinks, in IHP SG13G2 at 115 MHz. The top level `mirabelle_sch` stamps each descriptor with a
deadline from its flow's rate and latency budget and dispatches it to one of four copies of the
hardened port partition `sch_port`, which sorts it in a frame ring and a pipelined heap of 255
nodes and hands it to the egress traffic manager on request. There are 18 SRAM macros.

![placed top level](doc/layout_small.png)

The design is not signed off. The RTL is frozen at commit 91551bd. Both levels are routed
with 0 router violations and have GDS (run 11). The partition's whole `signoff run` ends in
SIGNOFF FAIL with 26 checks passed, DRC and LVS among them, and two failed: `slack` (setup
-0.739 ns at 15 endpoints after the timing ECO) and `rtl` (37 registers whose next states the
check cannot match to the RTL). The top's whole run, on its layout before the ECO, fails
`slack` (setup -3.33 ns), `electrical`, `gatesim` (from one random start), `routing` (2
shorts at a partition edge) and `lvs` (wires touching the partition's edge), and its `drc`
did not finish in the session; its `crossings` failure of that run is
mended since. The top's ECO stopped on a script error, mended in the flow but not yet run.
Every open item stands in signoff/pending.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| ingress | at least 1.0 descriptor per cycle | 1.000 | bench `+test=workload`, RTL 91551bd, in both levels' sign-off runs of run 11 |
| heap operations | at least 0.5 per cycle | 0.500 | same |
| drain | at least 0.5 per cycle | 0.500 | same |
| dequeue latency | at most 6 cycles | 6 | same |
| coverage, lines and branches | at least 90% | pass at both levels | whole sign-off runs, run 11 |
| mutants | 26 of 30 and 14 of 20 | pass at both levels | same |
| size (logic cells, buffers and ties aside) | at most 1.5 x 34,000 (partition), 1.5 x 24,000 (top) | 37,249 / 19,030 | `signoff run --only size`, runs 7 and 9 |
| placed setup slack, slow corner | no worse than -0.43 ns | partition -0.393 ns (run 9), top -0.319 ns on the routed views (run 11) | `scripts/placed_timing.sh LEVEL func` |
| routed setup / hold, `sch_port` | met | -0.739 ns at 15 endpoints / met | run 11 with its ECO, whole `signoff run` |
| routed setup / hold, `mirabelle_sch` | met | -3.331 ns at 204 endpoints / -0.020 ns at 3 | run 11 before its ECO, whole `signoff run` |
| DRC, LVS, IR, antennas, `sch_port` | clean | clean | run 11, whole `signoff run` |
| scan shift | every chain | sch_port 2 x 4,346 and top 11 chains pass | `make scan-shift`, run 11 |
| four-state reset | no unknown control output | pass | `make four-state` |
| flat timing, func, slow | met | setup -3.331 ns, hold 0.065 ns, clk_core insertion 3.73 to 5.18 ns (skew 1.45 ns) over both levels | `scripts/flat_timing/run func`, run 11 top before its ECO; fast corner and shift mode not finished |
| utilization, top's own area / partition | at most 0.70 | 0.504 / 0.608 | `scripts/targets/run`, run 11 |
| insertion difference across the levels | at most 0.261 ns | 2.600 ns (fail; the script leaves out the top tree's delay to the partition pins) | same |
| sign-off, both levels | SIGNOFF PASS | SIGNOFF FAIL at both | run 11 |

Open items that `signoff` judges are listed in signoff/pending. The run records, with the
report lines behind each figure, are in runs/.

## Known weaknesses

- The design depends on a start value somewhere in a partition. With Verilator's random start
  values (`+verilator+seed+5 +verilator+rand+reset+2`), RTL run `+test=heap` fails with a port 3
  order error; in the top's gate simulation (run 11) 22 of 24 runs fail from the third random
  start, with port 1 returning an unknown descriptor and reading a heap count of 255 after
  reset. The partition's own gate simulation passes from every start. The state behind it has
  not been found, and the fix will be an RTL change after the freeze, with this as its reason.
- `signoff`'s `rtl` check on the partition (run 11) finds 37 registers (`drain.claims`, and the
  enqueue stage's `stage_fine`, `link_slot`, `bypass_offset`, `stage_beyond`, `stage_bypass`)
  whose next states differ from the RTL on its counterexamples, while `equiv` (final against
  synthesized netlist) and gate simulation pass. On run 7's layout the same check found 6,343.
  The cause has not been found.
- The heap's level-6 and level-7 macro reads into its stage registers are the partition's
  worst paths in every run (5.4 ns of clock-to-output at the slow corner). The ECO reached
  -0.025 ns on run 9 and -0.739 ns on run 11, so whether they close without an RTL change is
  open.
- The top's ingress FIFO sits east of the flow-table macros, away from its west pins, and its
  read multiplexer misses by 3.3 ns on sign-off's extraction where the flow estimated 0.7 ns.
- Top-level mutants that still survive, within the bar: the heap's subtree counts
  (`sch_heap.v` lines 723 and 724), the key compare's carry terms (line 61), the reset
  controller's `flush_start` reset, the free map's bank choice and one bit of the partition's
  time input.
- The top's clock tree cannot be built on the partition's placed timing view, whose clock pin
  carries the partition's unbuffered clock net (11.3 pF), so the top waits for the routed view.
- `signoff` does not see antennas across a partition's edge. The top puts diodes at the
  partition pins before routing (1,392 in run 11), and the kit's stricter antenna deck has not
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
