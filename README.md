# Mirabelle-SCH

Mirabelle-SCH is the egress deadline scheduler of a cell-site backhaul router with four 10 Gb/s
uplinks, in IHP SG13G2 at 115 MHz. The top level `mirabelle_sch` stamps each descriptor with a
deadline from its flow's rate and latency budget and dispatches it to one of four copies of the
hardened port partition `sch_port`, which sorts it in a frame ring and a pipelined heap of 255
nodes and hands it to the egress traffic manager on request. There are 18 SRAM macros.

![placed top level](doc/layout_small.png)

The design is not signed off. The partition is routed with 0 router violations and has a
GDS (run 6), with setup and hold still short on the flow's own extraction. The top is placed on the partition's placed timing views and has no clock tree. Neither level
has GDS or a full `signoff run`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| ingress | at least 1.0 descriptor per cycle | 1.000 | bench `+test=workload`, commit 91551bd |
| heap operations | at least 0.5 per cycle | 0.500 | same |
| drain | at least 0.5 per cycle | 0.500 | same |
| dequeue latency | at most 6 cycles | 6 | same |
| coverage, lines and branches | at least 90% | top 98.9% / 97.7%, partition 99.3% / 99.0% | `signoff run --only coverage`, commit 7ac7aad |
| mutants caught, general / control | 26 of 30 / 14 of 20 | top 26 / 17, partition 26 / 15 | `signoff run --only mutants`; top with the testbench of this commit, partition at commit 7ac7aad |
| partition cells | ceiling 34,000 | 39,386 at FRAMES 16 (miss) | synthesis sweep, runs/frames_sweep.rst |
| placed setup slack, `sch_port`, slow | no worse than -0.43 ns | -0.530 ns (miss, macro enable of heap level 6) | run 6, commit 91551bd, runs/04_partition_clock_tree_and_route.rst |
| setup / hold slack after the tree, `sch_port` | met | -0.068 / 0.045 ns (flow's figures) | run 6 |
| global route, `sch_port` | no overflow | 0 overflow, -0.028 ns setup | run 6 |
| routed slack, `sch_port`, slow / fast | met | setup -0.357 ns, hold -0.109 / -0.066 ns (flow's SPEF, not sign-off's) | run 6, runs/04_partition_clock_tree_and_route.rst |
| placed setup slack, `mirabelle_sch`, slow | no worse than -0.43 ns | -0.261 ns (estimate on the partition's placed views) | run 6, runs/04_partition_clock_tree_and_route.rst |
| routing, IR, DRC, LVS, sign-off | SIGNOFF PASS at both levels | not run | |

Open items that `signoff` judges are listed in signoff/pending. `make targets` holds the
figures that `signoff` does not measure (utilization of each level's own area, clock insertion
and skew, the dequeue latency record) to their bounds, and fails while the top has no clock
tree. Its skew comparison across the levels leaves out the top tree's delay to the partition
pins. The scan shift simulation, the four-state reset simulation and flat timing across the
levels are not written yet.

## Known weaknesses

- With Verilator's random start values (`+verilator+seed+5 +verilator+rand+reset+2`), run
  `+test=heap` fails with a port 3 order error in its first full-heap phase, on the testbench of
  commit 91551bd as well. Whether the design or the testbench depends on an uninitialized value
  has not been found. Gate simulation from random starts, which `signoff` runs, may show it.
- Top-level mutants that still survive, within the bar: the heap's subtree counts
  (`sch_heap.v` lines 723 and 724), the key compare's carry terms (line 61), the reset
  controller's `flush_start` reset, the free map's bank choice and one bit of the partition's
  time input.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, the IHP SG13G2 PDK at `$PDK_ROOT`, and Python 3
with pytest.

## Commands

    make test        # the test command: model tests, kit check, signoff lock/design/bench,
                     # coverage and mutants on both levels, the partition flow through global
                     # placement with its checks, and signoff --early on both levels
    make place       # both levels through placement
    make unit-test   # unit benches of the heap, the partition and the top

The flow's stages beyond placement are `make -f flow/Makefile final-sch_port` (clock tree,
global and detailed route, fill and GDS of the partition), then `views-sch_port` and
`final-mirabelle_sch`. Documents are in doc/, run records in runs/.
