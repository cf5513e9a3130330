# units fenced by region for global placement only, along the spine's data flow; the fences go
# again before repair and legalisation, whose new buffers join no group (run 17: the ingress
# FIFO spread over 2.2 mm of the spine, and its read path held the top's worst endpoints)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# spine between the partition rows, and each partition's port span
set spine_bottom 0
set spine_top 1e12
array set port_span {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sch_port"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
    set low 1e12
    set high 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            set low [expr {min($low, $x)}]
            set high [expr {max($high, $x)}]
        }
    }
    set port_span([$inst getName]) [list $low $high [$inst getOrient]]
}
if {$spine_top <= $spine_bottom || [array size port_span] != 4} {
    utl::error FLW 960 "spine or partition ports not found"
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# members of a unit by the first level of their names
proc ::unit_members {block patterns} {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend members $inst
                set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
                break
            }
        }
    }
    return [list $members $area]
}

# free row area inside a box
proc ::row_area {block x1 y1 x2 y2} {
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set width [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
        set height [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
        if {$width > 0 && $height > 0} {
            set area [expr {$area + double($width) * $height}]
        }
    }
    return $area
}

proc ::fence {block name members x1 y1 x2 y2} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    set dbu [$block getDbUnitsPerMicron]
    utl::info FLW 961 [format "fence %s: %d cells in (%.0f %.0f) to (%.0f %.0f) um" $name [llength $members] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

if {[info exists ::env(TOP_FENCES)] && !$::env(TOP_FENCES)} {
    utl::info FLW 966 "no placement fences (TOP_FENCES=0)"
    return
}

# flow-table macros and their keep-out
set table_left 1e12
set table_right 0
set table_bottom 1e12
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_2P_512x32_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set table_left [expr {min($table_left, [$box xMin])}]
        set table_right [expr {max($table_right, [$box xMax])}]
        set table_bottom [expr {min($table_bottom, [$box yMin])}]
    }
}
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]

# stamping and the flow table's logic in the strip under the table, by its pin rows; the
# first 100 um stay free for the registers at the west pins
set fence_density 0.60
lassign [::unit_members $block {u_stamp/* u_stamp.* u_flow_table/* u_flow_table.*}] members area
set x1 [expr {[$core xMin] + 100 * $dbu}]
set x2 [expr {$table_right + $halo_x}]
set y2 [expr {$table_bottom - $halo_y}]
while {[::row_area $block $x1 $spine_bottom $x2 $y2] * $fence_density < $area} {
    set x2 [expr {$x2 + 10 * $dbu}]
}
::fence $block stamp $members $x1 $spine_bottom $x2 $y2

# the ingress FIFO's entries and read side with admission, in the full spine east of the
# table; its pin registers stay free, by the west pins
set ingress_left [expr {max($x2, $table_right + $halo_x)}]
lassign [::unit_members $block {u_ingress_fifo/g_entry* u_ingress_fifo/data* u_ingress_fifo/head* u_ingress_fifo/entr*
    u_ingress_fifo/_* u_admit/* u_admit.*}] members area
set ingress_right $ingress_left
while {[::row_area $block $ingress_left $spine_bottom $ingress_right $spine_top] * $fence_density < $area} {
    set ingress_right [expr {$ingress_right + 10 * $dbu}]
}
::fence $block ingress $members $ingress_left $spine_bottom $ingress_right $spine_top

# each dispatch FIFO in the half of the spine beside its partition, from its partition's
# ports or the ingress fence eastwards
foreach port {0 1 2 3} {
    lassign $port_span(u_port$port) low high orient
    lassign [::unit_members $block [list "g_lane\\\\\\\[$port\\\\\\\].u_dispatch*"]] members area
    if {[llength $members] == 0} {
        utl::error FLW 963 "no dispatch cells for port $port"
    }
    if {$orient eq "MX"} {
        set y1 $spine_bottom
        set y2 $spine_middle
    } else {
        set y1 $spine_middle
        set y2 $spine_top
    }
    set x1 [expr {max($low, $ingress_right)}]
    set x2 $x1
    while {[::row_area $block $x1 $y1 $x2 $y2] * $fence_density < $area} {
        if {$x2 >= [$core xMax]} {
            utl::error FLW 964 "dispatch $port does not fit its half of the spine"
        }
        set x2 [expr {min([$core xMax], $x2 + 10 * $dbu)}]
    }
    if {$x2 < $high} {
        set x1 [expr {max($x1, $high - ($x2 - $x1))}]
        set x2 $high
    }
    ::fence $block dispatch$port $members $x1 $y1 $x2 $y2
}
