::eco_legalise
# diodes beside the gates that the round's buffers added to nets that want them, without
# spreading the level first (flow/tcl/antenna_diodes.tcl)
source [file join [file dirname [info script]] antenna_diodes.tcl]
::antenna_diodes "ECO" 0
check_placement -verbose

# wires of every net on a new, resized or moved cell are routed again
set changed_nets [::eco_changed_nets SIGNAL]
foreach name $chain_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set changed_nets $name $net
    }
}
set destroyed 0
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 910 "ECO: [dict size $changed_nets] nets touched, $destroyed wires removed"
global_route -end_incremental

detailed_route -output_drc $target_dir/eco_route_drc.rpt -verbose 1

# rerouted nets can break the antenna rules again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $target_dir/eco_route_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $target_dir/eco_antennas.log

write_db $target_dir/6_1_fill.odb
