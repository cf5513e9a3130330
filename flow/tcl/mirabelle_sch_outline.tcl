# die from the partition's outline and the top's own synthesized cells, counted at their scan
# twins' area; the spine between the two rows of partitions takes the height that brings the
# rows left free of macros and keep-outs to the starting utilization
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dbu2 [expr {double($dbu) ** 2}]
set cell_area 0.0
set sram_area 0.0
set sram_count 0
set sram_width 0.0
set sram_height 0.0
set partition_width 0.0
set partition_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
    if {[$master getName] eq "sch_port"} {
        set partition_width [expr {[$master getWidth] / double($dbu)}]
        set partition_height [expr {[$master getHeight] / double($dbu)}]
        continue
    }
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        incr sram_count
        set sram_width [expr {max($sram_width, [$master getWidth] / double($dbu))}]
        set sram_height [expr {max($sram_height, [$master getHeight] / double($dbu))}]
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
if {$partition_width == 0.0} {
    utl::error FLW 940 "no sch_port instance in the top's netlist"
}

# core: two partitions and the channel across, two partitions and the spine up; the
# partitions' keep-outs run along both edges of the spine, and each flow-table macro keeps
# its halo all round
set channel 40.0
set margin 20.0
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
set core_width [expr {2 * $partition_width + $channel}]
set rows_needed [expr {$cell_area / $::env(TOP_UTILIZATION)}]
set table_keepout [expr {$sram_area + $sram_count * (2 * $halo_x * ($sram_height + 2 * $halo_y) + 2 * $halo_y * $sram_width)}]
set spine [expr {($rows_needed + $table_keepout) / $core_width + 2 * $halo_y}]
set spine [expr {ceil($spine / 3.78) * 3.78}]

# the flow-table macros need their height and their keep-outs in the spine
set spine_least [expr {$sram_height + 4 * $halo_y}]
if {$spine < $spine_least} {
    utl::warn FLW 941 [format "spine of %.2f um raised to %.2f um for the flow-table macros" $spine $spine_least]
    set spine [expr {ceil($spine_least / 3.78) * 3.78}]
}
set width [expr {$core_width + 2 * $margin}]
set height [expr {2 * $partition_height + $spine + 2 * $margin}]
utl::info FLW 942 [format "cells %.0f um2 with scan, flow-table macros and keep-outs %.0f um2, partitions %.2f x %.2f um: spine %.2f um, die %.2f x %.2f um at %.2f" \
    $cell_area $table_keepout $partition_width $partition_height $spine $width $height $::env(TOP_UTILIZATION)]
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"
