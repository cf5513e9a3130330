# placed timing of one level in one mode, both corners, for the run table
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(KIT_DIR)/setRC.tcl
read_sdc $::env(SCH_SDC)
estimate_parasitics -placement

set mode $::env(SIGNOFF_MODE)
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "timing %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $mode $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -corner slow
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3
