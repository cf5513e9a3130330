# partition ports on the spine-side edge, east of the descriptor store, where the top's spine meets them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set store_east 0
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_256x64_* [[$inst getMaster] getName]]} {
        set store_east [expr {max($store_east, [[$inst getBBox] xMax])}]
    }
}
if {$store_east == 0} {
    utl::error FLW 904 "no descriptor store macro placed"
}
set start [expr {$store_east / double($dbu) + 20}]
set end [expr {[[$block getDieArea] xMax] / double($dbu) - 10}]

set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
}
set_io_pin_constraint -pin_names $ports -region bottom:$start-$end
utl::info FLW 905 [format "%d ports on the bottom edge from %.1f to %.1f um" [llength $ports] $start $end]
