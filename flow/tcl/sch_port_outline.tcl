# outline from the synthesized cells, counted at their scan twins' area
if {$::env(PARTITION_WIDTH) ne "" && $::env(PARTITION_HEIGHT) ne ""} {
    set width $::env(PARTITION_WIDTH)
    set height $::env(PARTITION_HEIGHT)
} else {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set cell_area 0.0
    set macro_area 0.0
    set keepout_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
        if {[$master isBlock]} {
            set w [expr {[$master getWidth] / sqrt($dbu2)}]
            set h [expr {[$master getHeight] / sqrt($dbu2)}]
            set macro_area [expr {$macro_area + $area}]
            # each macro lies on the core edge, so only its pin side and its ends keep cells out
            set keepout_area [expr {$keepout_area + ($w + 2 * $::env(MACRO_HALO_X)) * $::env(MACRO_HALO_Y) + 2 * $::env(MACRO_HALO_X) * $h}]
            continue
        }
        set name [$master getName]
        if {[string match sg13g2_df* $name]} {
            set scan [$db findMaster [string map {sg13g2_df sg13g2_sdf} $name]]
            if {$scan ne "NULL"} {
                set area [expr {[$scan getWidth] * double([$scan getHeight]) / $dbu2}]
            }
        }
        set cell_area [expr {$cell_area + $area}]
    }

    # the top's die is two partitions and a 40 um channel across, two partitions, the 360 um
    # spine and 20 um margins up, and 2:1, so W = 2 H + 360
    set needed [expr {$cell_area / $::env(PARTITION_UTILIZATION) + $macro_area + $keepout_area}]
    set height [expr {ceil((-360 + sqrt(360.0 ** 2 + 8 * $needed)) / 4 / 3.78) * 3.78}]
    set width [expr {max(1760.0, ceil((2 * $height + 360) / 0.48) * 0.48)}]
    utl::info FLW 906 [format "cells %.0f um2 with scan, macros %.0f um2, keep-outs %.0f um2: outline %.2f x %.2f um at %.2f" \
        $cell_area $macro_area $keepout_area $width $height $::env(PARTITION_UTILIZATION)]
}
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "2.4 3.78 [expr {$width - 2.4}] [expr {$height - 3.78}]"
