name,figure,value
mirabelle_sch,bench_cycles,27065
mirabelle_sch,bench_deq_latency_max,6
mirabelle_sch,bench_drain_per_cycle,0.5
mirabelle_sch,bench_heap_ops_per_cycle,0.5
mirabelle_sch,bench_ingress_per_cycle,1
mirabelle_sch,cell_area_um2,729400
mirabelle_sch,core_area_um2,1.01086e+07
mirabelle_sch,die_area_um2,1.03967e+07
mirabelle_sch,excepted_endpoints,1318
mirabelle_sch,exceptions,10
mirabelle_sch,hold_slack_ns,0.075998
mirabelle_sch,max_delays_ns,48
mirabelle_sch,period_ns,8.695
mirabelle_sch,power_mw,242.027
mirabelle_sch,setup_slack_ns,0.159927
mirabelle_sch,synth_cells,20609
mirabelle_sch,timed_endpoints,29238
mirabelle_sch,wire_length_um,3.06593e+06
sch_port,bench_cycles,27065
sch_port,bench_deq_latency_max,6
sch_port,bench_drain_per_cycle,0.5
sch_port,bench_heap_ops_per_cycle,0.5
sch_port,bench_ingress_per_cycle,1
sch_port,cell_area_um2,1.04065e+06
sch_port,core_area_um2,2.0277e+06
sch_port,die_area_um2,2.04883e+06
sch_port,excepted_endpoints,0
sch_port,exceptions,4
sch_port,hold_slack_ns,0.050053
sch_port,period_ns,8.695
sch_port,power_mw,48.8021
sch_port,setup_slack_ns,0.215439
sch_port,synth_cells,40244
sch_port,timed_endpoints,40044
sch_port,wire_length_um,2.9839e+06
