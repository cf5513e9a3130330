name,figure,value
sch_port,bench_cycles,27030
sch_port,bench_deq_latency_max,6
sch_port,bench_drain_per_cycle,0.5
sch_port,bench_heap_ops_per_cycle,0.5
sch_port,bench_ingress_per_cycle,1
sch_port,cell_area_um2,1.05312e+06
sch_port,core_area_um2,2.0277e+06
sch_port,die_area_um2,2.04883e+06
sch_port,excepted_endpoints,0
sch_port,exceptions,4
sch_port,hold_slack_ns,0.011026
sch_port,period_ns,8.695
sch_port,power_mw,49.478
sch_port,setup_slack_ns,-0.31296
sch_port,synth_cells,40470
sch_port,timed_endpoints,40068
sch_port,wire_length_um,3.19942e+06
