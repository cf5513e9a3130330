# standard cell and macro area of a level, in um2, fillers left out
proc level_area {block} {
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
    return [dict create cells $cells cell_area [expr {$cell_area / $dbu2}] macro_area [expr {$macro_area / $dbu2}] \
        core_area [expr {$core_area / $dbu2}]]
}
