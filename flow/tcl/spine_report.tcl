# spine density by section and the span of each unit, for the run record
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set sections 8
set section_width [expr {([$core xMax] - [$core xMin]) / double($sections)}]

# spine rows between the partitions
set spine_bottom 0
set spine_top 1e12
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
}

for {set i 0} {$i < $sections} {incr i} {
    set section_rows($i) 0.0
    set section_cells($i) 0.0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
        continue
    }
    for {set i 0} {$i < $sections} {incr i} {
        set left [expr {[$core xMin] + $i * $section_width}]
        set right [expr {$left + $section_width}]
        set overlap [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
        if {$overlap > 0} {
            set section_rows($i) [expr {$section_rows($i) + $overlap * ([$box yMax] - [$box yMin])}]
        }
    }
}

# cells by section and by unit
array set unit_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match *fill* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$y >= $spine_bottom && $y <= $spine_top} {
        set i [expr {min($sections - 1, int(($x - [$core xMin]) / $section_width))}]
        set section_cells($i) [expr {$section_cells($i) + $area}]
    }
    if {![regexp {^([^/.]+(\\\[[0-9]+\\\])?(\.u_[a-z_]+)?)[/.]} [$inst getName] -> unit]} {
        set unit (top)
    }
    lappend unit_cells($unit) [list $x $y $area]
}

set report [open $::env(REPORTS_DIR)/spine_density.rpt w]
puts $report "section  x_from_um  x_to_um  row_area_um2  cell_area_um2  density"
for {set i 0} {$i < $sections} {incr i} {
    set left [expr {([$core xMin] + $i * $section_width) / $dbu}]
    set density [expr {$section_rows($i) > 0 ? $section_cells($i) / $section_rows($i) : 0.0}]
    puts $report [format "%7d  %9.0f  %7.0f  %12.0f  %13.0f  %7.3f" $i $left [expr {$left + $section_width / $dbu}] \
        [expr {$section_rows($i) / $dbu / $dbu}] [expr {$section_cells($i) / $dbu / $dbu}] $density]
}
puts $report ""
puts $report "unit  cells  cell_area_um2  x_min_um  x_max_um  x_mean_um  y_mean_um"
foreach unit [lsort [array names unit_cells]] {
    set xs {}
    set ys {}
    set total 0.0
    foreach cell $unit_cells($unit) {
        lassign $cell x y area
        lappend xs [expr {$x / $dbu}]
        lappend ys [expr {$y / $dbu}]
        set total [expr {$total + $area}]
    }
    puts $report [format "%s  %d  %.0f  %.0f  %.0f  %.0f  %.0f" $unit [llength $xs] [expr {$total / $dbu / $dbu}] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [expr {[tcl::mathop::+ 0 {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ 0 {*}$ys] / [llength $ys]}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/spine_density.rpt]
