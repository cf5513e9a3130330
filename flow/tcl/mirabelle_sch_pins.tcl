# west pins in the spine below the flow table, east pins in the spine's span
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_bottom 0
set spine_top 1e9
set table_bottom 1e9
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {$master eq "sch_port"} {
        if {[$inst getOrient] eq "MX"} {
            set spine_bottom [expr {max($spine_bottom, [$box yMax] / double($dbu))}]
        } else {
            set spine_top [expr {min($spine_top, [$box yMin] / double($dbu))}]
        }
    } elseif {[string match RM_IHPSG13_2P_512x32_* $master]} {
        set table_bottom [expr {min($table_bottom, [$box yMin] / double($dbu))}]
    }
}
if {$spine_bottom == 0 || $spine_top == 1e9 || $table_bottom == 1e9} {
    utl::error FLW 924 "partitions or flow table not placed"
}

set west {}
set east {}
foreach bterm [$block getBTerms] {
    if {[string match deq_* [$bterm getName]]} {
        lappend east [$bterm getName]
    } else {
        lappend west [$bterm getName]
    }
}
# west pins stop at the flow table's keep-out: with pins up to 10 um below the table, global
# routing overflowed between the upper pins and the table's corner (run 14, x 0 to 80 um)
set west_top [expr {$table_bottom - $::env(MACRO_HALO_Y)}]
set_io_pin_constraint -pin_names $west -region left:[expr {$spine_bottom + 10}]-$west_top
set_io_pin_constraint -pin_names $east -region right:[expr {$spine_bottom + 10}]-[expr {$spine_top - 10}]
utl::info FLW 925 [format "%d west pins from %.1f to %.1f um, %d east pins from %.1f to %.1f um" \
    [llength $west] [expr {$spine_bottom + 10}] $west_top \
    [llength $east] [expr {$spine_bottom + 10}] [expr {$spine_top - 10}]]
