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

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts $report [format "cells %d cell_area_um2 %.0f macro_area_um2 %.0f core_area_um2 %.0f utilization %.3f" $cells \
    [expr {$cell_area / $dbu2}] [expr {$macro_area / $dbu2}] [expr {$core_area / $dbu2}] \
    [expr {$cell_area / ($core_area - $macro_area)}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_summary.rpt]
