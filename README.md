# Mirabelle-SCH

Mirabelle-SCH is the egress deadline scheduler of a cell-site backhaul router with four 10 Gb/s
uplinks, in IHP SG13G2 at 115 MHz. The top level `mirabelle_sch` stamps each descriptor with a
deadline from its flow's rate and latency budget and dispatches it to one of four copies of the
hardened port partition `sch_port`, which sorts it in a frame ring and a pipelined heap of 255
nodes and hands it to the egress traffic manager on request. There are 18 SRAM macros.

![placed top level](doc/layout_small.png)

The design is not signed off. It is a trial placement of both levels; clock trees, routing, GDS
and sign-off have not been run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| ingress | at least 1.0 descriptor per cycle | 1.000 | bench `+test=workload`, commit 3d5cfda |
| heap operations | at least 0.5 per cycle | 0.500 | same |
| drain | at least 0.5 per cycle | 0.500 | same |
| dequeue latency | at most 6 cycles | 4 | same |
| partition cells | ceiling 34,000 | 39,386 at FRAMES 16 (miss) | synthesis sweep, runs/frames_sweep.rst |
| placed setup slack, `sch_port`, slow | no worse than -0.43 ns | -1.677 ns (miss) | placement run 5, commit 3d5cfda |
| placed setup slack, `mirabelle_sch`, slow | no worse than -0.43 ns | -0.239 ns (estimate on placed partition views) | placement run 4, runs/03_frames16_placement.rst |
| clocks, routing, IR, DRC, LVS, sign-off | SIGNOFF PASS at both levels | not run | |

Run 5's partition worst path starts at `deq_req_valid`, which enters the pop logic without a pin
register; registering it (one cycle of the latency budget) is the next change, and it also needs
the partition unit bench's latency window widened.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, the IHP SG13G2 PDK at `$PDK_ROOT`, and Python 3
with pytest.

## Commands

    make test        # the test command: model tests, kit check, signoff lock/design/bench on both
                     # levels, the partition flow through global placement with its checks, and
                     # signoff --early on both levels
    make place       # both levels through placement
    make unit-test   # unit benches of the heap, the partition and the top

Mutants are not yet part of `make test`; they have not been run. Documents are in doc/, run
records in runs/.
