# a scan hop longer than SCAN_HOP_LIMIT um leaves its flop through a buffer of its own, so that
# the functional net on the flop's Q no longer carries the scan wire; the stitch snakes through
# bands of 50 um sorted by x and crosses every gap in its band in one hop, and in run 24
# u_ingress_fifo/head_data[59]'s Q drove a scan input 1,030 um away across the flow-table strip:
# 0.302 pF on sign-off's extraction against 0.232 pF on the global route, most of the top's
# 0.510 ns between global route and sign-off before the ECO (runs/16_run24.rst)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {$::env(SCAN_HOP_LIMIT) * $dbu}]
set hop_master [[ord::get_db] findMaster sg13g2_buf_4]
if {$hop_master eq "NULL"} {
    utl::error FLW 985 "scan hops: no sg13g2_buf_4"
}

# sourced after scan_stitch.tcl, whose driver_of finds each hop's driver
set hops {}
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
        continue
    }
    set driver [driver_of [$scd getNet]]
    # only a flop's own Q: ports and buffers already drive nothing functional
    if {$driver eq "NULL" || [[$driver getInst] findITerm SCD] eq "NULL"} {
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    lassign [$inst getLocation] scd_x scd_y
    if {abs($scd_x - $x) + abs($scd_y - $y) > $limit} {
        lappend hops [list $scd $driver $x $y]
    }
}

set count 0
foreach hop $hops {
    lassign $hop scd driver x y
    set name scan_hop_buffer_$count
    set buffer [odb::dbInst_create $block $hop_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect [$driver getNet]
    [$buffer findITerm X] connect $output
    $scd disconnect
    $scd connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lassign [$scd getAvgXY] found scd_x scd_y
    utl::info FLW 986 [format "scan hop from %s to %s, %.0f um, behind %s" [[$driver getInst] getName] \
        [[$scd getInst] getName] [expr {(abs($scd_x - $x) + abs($scd_y - $y)) / double($dbu)}] $name]
    incr count
}
global_connect
utl::info FLW 987 "$count scan hops over $::env(SCAN_HOP_LIMIT) um buffered"
