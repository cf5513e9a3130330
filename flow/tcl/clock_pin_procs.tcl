# the clock arrivals by which the top sets its partitions' clock pins, after the tree
# (partition_clock_pins.tcl) and on the global route (partition_clock_pins_routed.tcl)
# the partition's own clk_core insertion from its clock pin: min, max and middle
proc ::port_insertion {} {
    set channel [open $::env(SCH_PORT_INSERTION)]
    set line [gets $channel]
    close $channel
    if {![regexp {^clk_core slow registers \d+ min ([0-9.]+) max ([0-9.]+) middle ([0-9.]+)$} $line -> \
        low high middle]} {
        utl::error FLW 951 "unreadable partition insertion: $line"
    }
    return [list $low $high $middle]
}

proc ::top_register_middle {} {
    set arrivals {}
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        utl::error FLW 952 "no top register on clk_core with a clock arrival"
    }
    return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

proc ::pin_arrival {inst_name pin_name} {
    set arrival [get_property [sta::find_pin $inst_name/$pin_name] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        utl::error FLW 953 "no clock arrival at $inst_name/$pin_name"
    }
    return $arrival
}

# the tree net feeding a sink, and the nets above it up to the clock port, with their arrivals
proc ::tree_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            lappend path [list $net 0.0 ""]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            break
        }
        set input [$inst findITerm A]
        lappend path [list $net [::pin_arrival [$inst getName] A] $inst]
        set net [$input getNet]
    }
    return $path
}
