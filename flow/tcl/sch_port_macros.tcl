set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc macros_of {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach entry [lsort -index 0 $found] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

# macros of a pair stand 2.88 um apart, so that the p-well between their n-wells keeps the
# kit's 1.8 um (NW.b1), which a gap of 0.96 um broke (run 7)
set macro_gap 2.88

proc place_row {macros x y orientation gap} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst $macros {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus LOCKED
        set x [expr {[[$inst getBBox] xMax] / double($dbu) + $gap}]
    }
}

# heap levels 6 and 7 side by side along the outer edge, pin rows down towards the heap logic
set heap_macros [macros_of $block RM_IHPSG13_1P_64x64_*]
if {[llength $heap_macros] != 2} {
    utl::error FLW 901 "expected two 64x64 heap macros, found [llength $heap_macros]"
}
set heap_height [expr {[[[lindex $heap_macros 0] getMaster] getHeight] / double($dbu)}]
place_row $heap_macros [expr {[$core xMin] / double($dbu)}] [expr {[$core yMax] / double($dbu) - $heap_height}] R0 $macro_gap

# descriptor store banks side by side along the spine-side edge, west end, pin rows up;
# the east end stays free for the partition ports
set store_macros [macros_of $block RM_IHPSG13_1P_256x64_*]
if {[llength $store_macros] != 2} {
    utl::error FLW 902 "expected two 256x64 store macros, found [llength $store_macros]"
}
place_row $store_macros [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] MX $macro_gap

foreach inst [concat $heap_macros $store_macros] {
    set box [$inst getBBox]
    utl::info FLW 903 [format "%s %s at (%.2f %.2f) to (%.2f %.2f) %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}
