set corner $::env(FLAT_CORNER)
set kit $::env(FLAT_KIT)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_liberty $kit/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $kit/lib/${sram}_$sram_corner.lib
}

# the partition by its netlist, so that its registers are timed with the top's
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mirabelle_sch

set partitions {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "sch_port"} {
        lappend partitions [get_property $inst full_name]
    }
}
if {[llength $partitions] != 4} {
    error "expected four sch_port instances, found [llength $partitions]"
}

read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PORT_SPEF)
}

set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# every net with a load must carry parasitics
report_parasitic_annotation -report_unannotated > $::env(FLAT_REPORTS)/$corner.annotation.rpt
set unannotated 0
set channel [open $::env(FLAT_REPORTS)/$corner.annotation.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
        set unannotated $count
    }
}
close $channel

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $::env(FLAT_REPORTS)/$corner.setup.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 3 > $::env(FLAT_REPORTS)/$corner.hold.rpt
report_checks -path_delay max -digits 3 -fields {slew cap fanout} > $::env(FLAT_REPORTS)/$corner.setup_path.rpt
report_checks -path_delay min -digits 3 -fields {slew cap fanout} > $::env(FLAT_REPORTS)/$corner.hold_path.rpt

set verdict met
if {$setup < 0 || $hold < 0 || $unannotated > 0} {
    set verdict missed
}
puts [format "flat %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f unannotated %d verdict %s" \
    $::env(FLAT_MODE) $corner $setup $tns $hold $unannotated $verdict]
