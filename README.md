# Mirabelle-SCH

Mirabelle-SCH is the egress deadline scheduler of a cell-site backhaul router with four 10 Gb/s
uplinks, in IHP SG13G2 at 115 MHz. The top level `mirabelle_sch` stamps each descriptor with a
deadline from its flow's rate and latency budget and dispatches it to one of four copies of the
hardened port partition `sch_port`, which sorts it in a frame ring and a pipelined heap of 255
nodes and hands it to the egress traffic manager on request. There are 18 SRAM macros.

![placed top level](doc/layout_small.png)

The design is not signed off. The RTL is frozen at commit 91551bd. The partition is routed
with a scripted timing ECO and a GDS; on run 9 its sign-off timing misses setup by 0.025 ns at
one endpoint, with hold, slew, capacitance, fanout and antennas clean. The whole `signoff run`
on the partition (run 7's layout, before the later fixes) passes 22 checks and fails `drc`
(NW.b1 between the macros of a pair, since fixed in the flow), `rtl`, `slack`, `electrical`,
`antenna` and `record`. The top is placed on its derived outline; its clock tree, routing and
GDS are in progress. Figures come from the runs named in the table, records in runs/.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| ingress | at least 1.0 descriptor per cycle | 1.000 | bench `+test=workload`, RTL 91551bd |
| heap operations | at least 0.5 per cycle | 0.500 | same |
| drain | at least 0.5 per cycle | 0.500 | same |
| dequeue latency | at most 6 cycles | 6 | same |
| coverage, lines and branches | at least 90% | top 98.9% / 97.7%, partition 99.3% / 99.0% | `signoff run --only coverage`, commit 7ac7aad; partition passes again in run 7's whole run |
| mutants | 26 of 30 and 14 of 20 | top 26 / 17, partition pass | `signoff run --only mutants`; partition in run 7's whole run |
| size (logic cells, buffers and ties aside) | at most 1.5 x 34,000 (partition), 1.5 x 24,000 (top) | 37,249 / 19,030 | `signoff run --only size`, runs 7 and 9 |
| placed setup slack, `sch_port`, slow | no worse than -0.43 ns | -0.393 ns | run 9, `scripts/placed_timing.sh sch_port func` |
| placed setup slack, `mirabelle_sch`, slow | no worse than -0.43 ns | -0.362 ns (on run 9's placed views) | run 9 |
| routed slack, `sch_port`, sign-off | met | setup -0.025 ns at 1 endpoint, hold met | run 9 with its ECO, `signoff run --only timing,antenna` |
| electrical and antennas, `sch_port` | clean | clean | same |
| DRC, LVS, IR, gate simulation, `sch_port` | clean | LVS, IR and gate simulation pass; DRC 4 NW.b1 (fixed in the flow from run 10) | run 7 with the first ECO, whole `signoff run` |
| sign-off, both levels | SIGNOFF PASS | not reached | |

Open items that `signoff` judges are listed in signoff/pending. The run records, with the
report lines behind each figure, are in runs/.

## Known weaknesses

- With Verilator's random start values (`+verilator+seed+5 +verilator+rand+reset+2`), run
  `+test=heap` fails with a port 3 order error in its first full-heap phase, on the testbench of
  commit 91551bd as well. Whether the design or the testbench depends on an uninitialized value
  has not been found. Gate simulation from random starts, which `signoff` runs, passes on the
  partition's netlists (run 7).
- Top-level mutants that still survive, within the bar: the heap's subtree counts
  (`sch_heap.v` lines 723 and 724), the key compare's carry terms (line 61), the reset
  controller's `flush_start` reset, the free map's bank choice and one bit of the partition's
  time input.
- `signoff`'s `rtl` check on the partition finds 101 RTL registers without a partner in the final
  netlist (among them `heap.write_node`, `ring.frame_key`, `enq.late_limit`) and then 6,343
  registers whose next states it cannot match, while `equiv` (final against synthesized netlist)
  and gate simulation pass. The cause has not been found.
- The top's clock tree cannot be built on the partition's placed timing view, whose clock pin
  carries the partition's unbuffered clock net (11.3 pF); the top waits for the routed view.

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
