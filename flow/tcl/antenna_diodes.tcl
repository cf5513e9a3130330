# Antenna diodes placed before global routing, at both levels.
#
# The abstract of a hardened block and an SRAM's LEF carry no antenna values for the metal
# inside them, so the router's repair cannot see a net that crosses their edge. The kit's
# antenna rule sums a gate's metal from Metal1 up, and a diode counts only from the layer at
# which it joins the gate, so each diode is inserted at its gate's location, rather than at the
# far end of the net. The legalisation below then moves it to the nearest free site, which
# where the rows are full lies tens of um away (a median of 33.6 um for the partition's input
# gates in run 27), and there it joins through upper metal. Diodes go:
# - at each gate that an input port of this level drives, since the metal of the level
#   above joins there (this partition inside the top, the top inside the chip);
# - at each input pin of a hardened partition, and at each gate that a partition
#   output drives;
# - at each input pin of an SRAM, whose own wire takes up to 41% of the limit.
# A net driven by a tie cell gets no diode: the tie cell is placed beside its one load and
# its diffusion joins at Metal1. Clock nets get none: their drivers are the tree's buffers.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
    utl::error FLW 930 "sg13g2_antennanp not found"
}

proc antenna_signal_net {net} {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"
                && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set sites [dict create]
set counts [dict create ports 0 partition_pins 0 partition_loads 0 sram_pins 0]
proc antenna_site {kind net inst x y} {
    upvar sites sites counts counts
    set key "[$net getId] [$inst getId]"
    if {![dict exists $sites $key]} {
        dict set sites $key [list $net $x $y]
        dict incr counts $kind
    }
}

# gates that this level's input ports drive
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || ![antenna_signal_net $net]} {
        continue
    }
    foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock] || [[$sink getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        lassign [$inst getLocation] x y
        antenna_site ports $net $inst $x $y
    }
}

# partition pins and the gates that partition outputs drive, and SRAM input pins
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set partition [expr {[$master getName] eq "sch_port"}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![antenna_signal_net $net]} {
            continue
        }
        set direction [[$iterm getMTerm] getIoType]
        if {$direction eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                antenna_site [expr {$partition ? "partition_pins" : "sram_pins"}] $net $inst $x $y
            }
        } elseif {$direction eq "OUTPUT" && $partition} {
            foreach sink [$net getITerms] {
                set sink_inst [$sink getInst]
                if {[[$sink_inst getMaster] isBlock] || [[$sink getMTerm] getIoType] ne "INPUT"} {
                    continue
                }
                lassign [$sink_inst getLocation] x y
                antenna_site partition_loads $net $sink_inst $x $y
            }
        }
    }
}

set diodes 0
dict for {key site} $sites {
    lassign $site net x y
    set diode [odb::dbInst_create $block $diode_master "antenna_diode_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
utl::info FLW 931 [format "%d antenna diodes: %d beside gates of input ports, %d at partition pins, %d beside gates of partition outputs, %d at SRAM input pins" \
    $diodes [dict get $counts ports] [dict get $counts partition_pins] [dict get $counts partition_loads] [dict get $counts sram_pins]]

global_connect
detailed_placement
check_placement -verbose
