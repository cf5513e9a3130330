# rows stop short of every macro; the long sides keep more room, since one of them carries all the
# signal pins, which must escape on Metal2 to Metal5
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

# cut_rows can leave a row piece inside a keep-out where two keep-outs meet (at the top, between
# the flow table and a partition), and the power grid then draws its Metal1 rails over the
# partition's own; such pieces are trimmed back to the keep-out's edge
set trimmed 0
set pending [$block getRows]
while {[llength $pending] > 0} {
    set row [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set box [$row getBBox]
    foreach keepout $keepouts {
        lassign $keepout left bottom right top
        if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} continue
        set site [$row getSite]
        set pitch [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set origin_x [$box xMin]
        set origin_y [$box yMin]
        set end_x [$box xMax]
        odb::dbRow_destroy $row
        incr trimmed
        set west_sites [expr {($left - $origin_x) / $pitch}]
        if {$west_sites > 0} {
            lappend pending [odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL \
                $west_sites $pitch]
        }
        set east_x [expr {$origin_x + (($right - $origin_x + $pitch - 1) / $pitch) * $pitch}]
        set east_sites [expr {($end_x - $east_x) / $pitch}]
        if {$east_sites > 0} {
            lappend pending [odb::dbRow_create $block ${name}_e $site $east_x $origin_y $orient HORIZONTAL \
                $east_sites $pitch]
        }
        break
    }
}
utl::info FLW 930 "$trimmed row pieces trimmed out of macro keep-outs"

# each keep-out is also a hard placement blockage
foreach keepout $keepouts {
    odb::dbBlockage_create $block {*}$keepout
}
