# only new and resized cells move in legalisation; the strip under the top's flow table is full,
# and the stock limit of 100 rows and 500 sites left 44 new buffers unplaced there (run 11)
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists routed_master($name)] && $routed_master($name) eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend moved $inst
        }
    }
}
detailed_placement -max_displacement {2000 200}
foreach inst $moved {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net on a new, resized or moved cell are routed again
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists routed_master($name)]
        && $routed_master($name) eq [[$inst getMaster] getName]
        && $routed_origin($name) eq [$inst getOrigin]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set changed_nets [$net getName] $net
        }
    }
}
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
