# Port partition of the egress deadline scheduler (four copies of one hardened block).
kind = "block"
kit = "ihp-sg13g2"
cells = 17000                  # planned size: the estimate of about 17,000 cells per partition

[limits]
ir_drop_pct = 1.5              # half of the 3% budget per rail; the top level takes the other half

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.261] # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

# outline fixed at RTL freeze: 52% starting utilization of the partition's cells, with its
# macros and their keep-outs (specification, section Floorplan and clocking)
[[goal]]
figure = "die_area_um2"
max = 2048830                  # 2,212.32 x 926.10 um
