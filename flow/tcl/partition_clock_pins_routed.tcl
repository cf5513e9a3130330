# the partition clock pins set again on the global route's parasitics, before global routing's
# repairs see the clock. After the tree they are set on the placement estimate, which reads each
# 450 um section of the trunk's feed about 0.025 ns slower than the global route and sign-off
# do; the east pins lie nine sections out and the west four, so in run 27 the east pins, which
# no delay buffer fed, arrived 0.24 ns before their estimate and the west pins, behind eight
# delay buffers each, 0.03 to 0.06 ns before it (sign-off's extraction: 2.007 to 2.450 ns
# against 2.224 to 2.427 ns after the tree), and the clk_core registers of both levels spread
# over 0.919 ns in flat timing against the 0.870 ns allowed.
# Here the level is routed globally once, and each pin that lies more than 0.06 ns before its
# target gets a delay buffer beside it, and each pin more than 0.08 ns after it loses the
# delay buffer nearest the trunk, one a pass, until all pins are within or nothing is left to
# take; a delay buffer adds about 0.13 ns. ORFS's own global route then routes the level anew.
source [file join [file dirname [info script]] clock_pin_procs.tcl]
lassign [::port_insertion] port_low port_high port_middle
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
global_route
estimate_parasitics -global_routing

proc ::pin_delay_chain {iterm} {
    # the delay buffers between the tree and a partition pin, from the pin upwards
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match *_clock_delay* [$driver getName]]} {
            break
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sch_port"} {
        lappend partitions $inst
        set before([$inst getName]) [::pin_arrival [$inst getName] clk_core]
    }
}
set target [expr {[::top_register_middle] - $port_middle}]
utl::info FLW 988 [format "global route: top registers middle %.3f ns, pins wanted at %.3f ns" \
    [::top_register_middle] $target]

set added 0
set removed 0
for {set pass 0} {$pass < 8} {incr pass} {
    set target [expr {[::top_register_middle] - $port_middle}]
    set arrivals [dict create]
    foreach inst $partitions {
        dict set arrivals [$inst getName] [::pin_arrival [$inst getName] clk_core]
    }
    set edits 0
    foreach inst $partitions {
        set name [$inst getName]
        set pin [$inst findITerm clk_core]
        set arrival [dict get $arrivals $name]
        if {$arrival < $target - 0.06} {
            lassign [$pin getAvgXY] found x y
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta::find_pin $name/clk_core] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name [string map {/ _ [ _ ] _} $name]_clock_delay -net_name clock_delay_net
            incr added
            incr edits
        } elseif {$arrival > $target + 0.08} {
            set chain [::pin_delay_chain $pin]
            if {[llength $chain] == 0} {
                continue
            }
            # the buffer nearest the trunk goes
            remove_buffers [get_cells [[lindex $chain end] getName]]
            incr removed
            incr edits
        }
    }
    if {$edits == 0} {
        break
    }
    # as global routing's repairs do: the edits, then legalisation inside an incremental route
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
set target [expr {[::top_register_middle] - $port_middle}]
foreach inst $partitions {
    set name [$inst getName]
    set arrival [::pin_arrival $name clk_core]
    utl::info FLW 989 [format "%s clk_core on the global route from %.3f ns to %.3f ns, wanted %.3f ns" \
        $name $before($name) $arrival $target]
    if {abs($arrival - $target) > 0.15} {
        utl::warn FLW 990 [format "%s clk_core %.3f ns from its target" $name [expr {$arrival - $target}]]
    }
}
utl::info FLW 991 "partition clock pins on the global route: $added delay buffers added, $removed removed"
