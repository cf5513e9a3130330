# placed timing at each corner and utilization, for the run table
set report [open $::env(REPORTS_DIR)/3_place_summary.rpt w]
foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set wns [sta::worst_slack_scene $scene max]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    set hold [sta::worst_slack_scene $scene min]
    puts $report [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $corner \
        [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}

source [file join [file dirname [info script]] level_area.tcl]
set area [level_area [ord::get_db_block]]
dict with area {
    puts $report [format "cells %d cell_area_um2 %.0f macro_area_um2 %.0f core_area_um2 %.0f utilization %.3f" $cells \
        $cell_area $macro_area $core_area [expr {$cell_area / ($core_area - $macro_area)}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_summary.rpt]
