# Top level of the egress deadline scheduler: ingress, flow table, dispatch and dequeue edge, with four port partitions.
kind = "block"
kit = "ihp-sg13g2"
cells = 12000                  # planned size: the estimate of about 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5              # half of the 3% budget per rail; each partition takes the other half

[routing]
top_layer = "TopMetal1"        # signals up to TopMetal1
top_supply_layer = "TopMetal2" # power on TopMetal2

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.261] # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["clk_pp"]
modes = ["func"]
period_ns = 8.0                # 125 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz on every clock
uncertainty_ns = [0.05, 1.2]

# ingress and configuration response streams, west edge, on clk_pp
[[timing.port]]
name = ["in_*", "cfg_rsp_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

# dequeue interface, east edge, on clk_core (65% of the period outside)
[[timing.port]]
name = ["deq_*"]
modes = ["func"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]
driver = "sg13g2_buf_4"
load_ff = 20

# every other port, and every port in scan shift
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained workload of the testbench
[[goal]]
figure = "bench_ingress_per_cycle"   # descriptors accepted per clk_core cycle, saturated ingress spread over the ports
min = 1.0

[[goal]]
figure = "bench_heap_ops_per_cycle"  # heap operations per clk_core cycle at a saturated port, the lowest of the four
min = 0.5

[[goal]]
figure = "bench_drain_per_cycle"     # descriptors walked into the heap per clk_core cycle while a frame drains
min = 0.5

[[goal]]
figure = "bench_deq_latency_max"     # clk_core cycles from an accepted request at the pins to its descriptor at the pins
max = 6

# outline fixed at RTL freeze: four partitions and a spine at 52% starting utilization, about
# 2:1, channels of at most 40 um (specification, section Floorplan and clocking)
[[goal]]
figure = "die_area_um2"
max = 10396710                 # 4,504.64 x 2,308.00 um
