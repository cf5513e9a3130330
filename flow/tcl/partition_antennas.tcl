# the partition's abstract has no antenna values, so nets across its edge get a diode at the
# partition pin for its inputs and at every gate that a partition output drives
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
    utl::error FLW 930 "sg13g2_antennanp not found"
}

set diodes 0
set sites {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "sch_port"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set direction [[$iterm getMTerm] getIoType]
        if {$direction eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend sites [list $net $x $y]
            }
        } elseif {$direction eq "OUTPUT"} {
            foreach sink [$net getITerms] {
                set sink_inst [$sink getInst]
                if {[[$sink_inst getMaster] isBlock] || [[$sink getMTerm] getIoType] ne "INPUT"} {
                    continue
                }
                lassign [$sink_inst getLocation] x y
                lappend sites [list $net $x $y]
            }
        }
    }
}

foreach site $sites {
    lassign $site net x y
    set diode [odb::dbInst_create $block $diode_master "partition_antenna_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
utl::info FLW 931 "$diodes antenna diodes at partition pins and the gates they drive"

global_connect
detailed_placement
check_placement -verbose
