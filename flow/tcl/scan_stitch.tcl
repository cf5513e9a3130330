# SCAN_CHAINS lists clock:index pairs; chain i runs from scan_in[i] to scan_out[i]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc stitch_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 910 "scan port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# instance that drives a D pin, looking through buffers
proc source_of {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return NULL
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $inst
        }
        set iterm [$inst findITerm A]
    }
    return NULL
}

# registers of each domain
set domain_of [dict create]
set chains [dict create]
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock index
    dict lappend chains $clock $index
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
        dict set domain_of [[sta::sta_to_db_inst $register] getName] $clock
    }
}

# a flop fed by another domain or by a constant is a synchronizer's first stage
proc first_stage {inst domain_of} {
    set source [source_of [$inst findITerm D]]
    if {$source eq "NULL"} {
        return 0
    }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
        return 1
    }
    set name [$source getName]
    if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne [dict get $domain_of [$inst getName]]} {
        return 1
    }
    return 0
}

set scan_enable [port_net scan_en]
set band [expr {50 * $dbu}]
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]

dict for {clock indices} $chains {
    set flops {}
    dict for {name domain} $domain_of {
        if {$domain ne $clock} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key $inst]
    }
    if {![llength $flops]} {
        utl::error FLW 911 "no scan flop on $clock"
    }

    # snake through bands of 50 um, then cut into chains of equal length
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
        lappend ordered [lindex $entry 2]
    }
    set count [llength $indices]
    set length [expr {([llength $ordered] + $count - 1) / $count}]

    for {set chain 0} {$chain < $count} {incr chain} {
        set index [lindex $indices $chain]
        set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

        # no chain ends on a synchronizer's first stage
        set last [expr {[llength $members] - 1}]
        for {set k $last} {$k >= 0 && [first_stage [lindex $members $k] $domain_of]} {incr k -1} {}
        if {$k < 0} {
            utl::error FLW 912 "chain $index on $clock holds only synchronizer first stages"
        }
        if {$k != $last} {
            set safe [lindex $members $k]
            set members [lreplace $members $k $k]
            lappend members $safe
        }

        set previous [port_net "scan_in\[$index\]"]
        foreach inst $members {
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm SCD] connect $previous
            set previous [stitch_net [$inst findITerm Q] "scan_chain_${index}_[$inst getName]"]
        }

        # the chain's last flop takes over scan_out from the tie cell that the RTL left there
        set out_net [port_net "scan_out\[$index\]"]
        set load [$block findBTerm "scan_out\[$index\]"]
        set driver [driver_of $out_net]
        if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            set load [[$driver getInst] findITerm A]
            set out_net [$load getNet]
            set driver [driver_of $out_net]
        }
        if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            utl::error FLW 913 "scan_out\[$index\] is driven by [[$driver getInst] getName], not a tie cell"
        }
        $load disconnect
        $load connect $previous
        if {[llength [$out_net getITerms]] <= 1 && ![llength [$out_net getBTerms]]} {
            if {$driver ne "NULL"} {
                odb::dbInst_destroy [$driver getInst]
            }
            odb::dbNet_destroy $out_net
        }

        puts $report "chain $index $clock [llength $members] flops: [[lindex $members 0] getName] ... [[lindex $members end] getName]"
        utl::info FLW 914 "scan chain $index on $clock: [llength $members] flops"
    }
}

# flops left out of every chain would still float
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCE] getNet] eq "NULL"} {
        utl::error FLW 915 "scan flop [$inst getName] is in no chain"
    }
}
close $report

source [file join [file dirname [info script]] scan_port_buffers.tcl]
