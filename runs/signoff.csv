name,figure,value
mirabelle_sch,bench_cycles,27065
mirabelle_sch,bench_deq_latency_max,6
mirabelle_sch,bench_drain_per_cycle,0.5
mirabelle_sch,bench_heap_ops_per_cycle,0.5
mirabelle_sch,bench_ingress_per_cycle,1
mirabelle_sch,cell_area_um2,724377
mirabelle_sch,core_area_um2,1.01086e+07
mirabelle_sch,die_area_um2,1.03967e+07
mirabelle_sch,excepted_endpoints,1318
mirabelle_sch,exceptions,10
mirabelle_sch,hold_slack_ns,0.078651
mirabelle_sch,max_delays_ns,48
mirabelle_sch,period_ns,8.695
mirabelle_sch,power_mw,241.807
mirabelle_sch,setup_slack_ns,0.19823
mirabelle_sch,synth_cells,20609
mirabelle_sch,timed_endpoints,29238
mirabelle_sch,wire_length_um,3.05455e+06
sch_port,bench_cycles,27065
sch_port,bench_deq_latency_max,6
sch_port,bench_drain_per_cycle,0.5
sch_port,bench_heap_ops_per_cycle,0.5
sch_port,bench_ingress_per_cycle,1
sch_port,cell_area_um2,1.0411e+06
sch_port,core_area_um2,2.0277e+06
sch_port,die_area_um2,2.04883e+06
sch_port,excepted_endpoints,0
sch_port,exceptions,4
sch_port,hold_slack_ns,0.049923
sch_port,period_ns,8.695
sch_port,power_mw,48.8129
sch_port,setup_slack_ns,0.276025
sch_port,synth_cells,40244
sch_port,timed_endpoints,40044
sch_port,wire_length_um,2.98522e+06
