set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

proc size_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[[$inst getMaster] getWidth] / double($dbu)}] [expr {[[$inst getMaster] getHeight] / double($dbu)}]]
}

proc fix {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
}

# partitions in the corners: ports 0 and 1 above the spine as drawn, 2 and 3 below it
# mirrored, so that every partition's ports face the spine
set partitions [macros_of $block sch_port]
if {[llength $partitions] != 4} {
    utl::error FLW 920 "expected four sch_port partitions, found [llength $partitions]"
}
lassign [size_of [lindex $partitions 0]] width height
set channel [expr {$core_right - $core_left - 2 * $width}]
if {$channel < 0 || $channel > 40} {
    utl::error FLW 921 [format "channel between partitions is %.1f um, outside 0 to 40" $channel]
}
fix [lindex $partitions 0] $core_left [expr {$core_top - $height}] R0
fix [lindex $partitions 1] [expr {$core_right - $width}] [expr {$core_top - $height}] R0
fix [lindex $partitions 2] $core_left $core_bottom MX
fix [lindex $partitions 3] [expr {$core_right - $width}] $core_bottom MX
set spine_bottom [expr {$core_bottom + $height}]
set spine_top [expr {$core_top - $height}]

# flow table in the spine's west half, against the upper partitions, pin rows down
# towards the stamping logic; it stops short of the west partitions' ports. The macros stand
# 4.75 um apart: at 0.91 um (run 16) their wells broke NW.b1 (1.80 um), NBL.c (3.20 um) and
# NBL.d (2.20 um) of the kit's front-end rules
set tables [macros_of $block RM_IHPSG13_2P_512x32_*]
if {[llength $tables] != 2} {
    utl::error FLW 922 "expected two flow-table macros, found [llength $tables]"
}
lassign [size_of [lindex $tables 0]] table_width table_height
set x [expr {$core_left + 40}]
set y [expr {$spine_top - 10 - $table_height}]
foreach inst $tables {
    fix $inst [expr {round($x / 0.48) * 0.48}] $y R0
    set x [expr {[[$inst getBBox] xMax] / double($dbu) + 4.80}]
}

foreach inst [concat $partitions $tables] {
    set box [$inst getBBox]
    utl::info FLW 923 [format "%s %s at (%.2f %.2f) to (%.2f %.2f) %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}

# plain channels between the partitions of a row stay free of logic
foreach pair {{0 1} {2 3}} {
    set west [[lindex $partitions [lindex $pair 0]] getBBox]
    set east [[lindex $partitions [lindex $pair 1]] getBBox]
    if {[$east xMin] > [$west xMax]} {
        set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
        $blockage setSoft
    }
}
