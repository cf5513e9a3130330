# every supply reaches its pins; a floating strap or macro pin stops the flow here
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_pdn_$net.rpt
}
