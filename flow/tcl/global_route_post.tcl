# after global routing's repairs: diodes for the gates that its buffers added to nets that want
# them (flow/tcl/antenna_diodes.tcl), routed incrementally, then the route's report
source [file join [file dirname [info script]] antenna_diodes.tcl]
global_route -start_incremental
::antenna_diodes "after global route's repairs"
global_route -end_incremental
source [file join [file dirname [info script]] route_report.tcl]
