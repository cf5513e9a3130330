set kit $::env(KIT_DIR)
set source_dir $::env(ECO_SOURCE)
set target_dir $::env(ECO_TARGET)
set_thread_count $::env(NUM_CORES)

read_db $source_dir/6_final.odb
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
source $kit/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SCH_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

proc eco_report {label} {
    puts [format "eco %s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $label \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
        [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
eco_report before

# cells as routed, to find what the repair changes
set block [ord::get_db_block]
array set routed_master {}
array set routed_origin {}
foreach inst [$block getInsts] {
    set routed_master([$inst getName]) [[$inst getMaster] getName]
    set routed_origin([$inst getName]) [$inst getOrigin]
}

