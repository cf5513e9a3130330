set ::clock_tree_built 1
read_sdc $::env(SCH_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the builder balances nothing across the trunk's taps, and a gated branch runs a gate and a
# tree of its own behind its tap, so every tap is brought to the latest middle arrival of its
# clock by buffers at its input
proc ::tap_sinks {inst} {
    set sinks {}
    set nets [list [[$inst findITerm X] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend nets [[$load findITerm X] getNet]
            } elseif {[string match sg13g2_*lgcp_* $master]} {
                lappend nets [[$load findITerm GCLK] getNet]
            } elseif {![[$load getMaster] isBlock]} {
                lappend sinks [$load getName]
            }
        }
    }
    return $sinks
}

proc ::register_arrivals {} {
    set arrivals [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            dict set arrivals [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $arrival
        }
    }
    return $arrivals
}

proc ::tap_middle {sinks arrivals} {
    set values {}
    foreach sink $sinks {
        if {[dict exists $arrivals $sink]} {
            lappend values [dict get $arrivals $sink]
        }
    }
    if {[llength $values] == 0} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

set block [ord::get_db_block]
set taps [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^trunk_section\d+_(registers|gates\d+)$} $name]} {
        dict set taps $name [list clk_core [::tap_sinks $inst]]
    } elseif {[regexp {^trunk_pp_(registers|gates\d+)$} $name]} {
        dict set taps $name [list clk_pp [::tap_sinks $inst]]
    }
}
if {[dict size $taps] == 0} {
    utl::error FLW 974 "no trunk tap found"
}

# a tap far behind the others of its clock (the ingress FIFO's head gate, whose registers span
# 1.8 mm) would set the arrival that every other tap is padded to, so it is moved up the trunk
# instead, by as many stages as still leave it 0.1 ns after the median
set arrivals [::register_arrivals]
foreach clock {clk_core clk_pp} {
    set middles {}
    dict for {name tap} $taps {
        if {[lindex $tap 0] eq $clock} {
            lappend middles [list $name [::tap_middle [lindex $tap 1] $arrivals]]
        }
    }
    set middles [lsort -real -index 1 $middles]
    set median [lindex $middles [expr {[llength $middles] / 2}] 1]
    foreach entry $middles {
        lassign $entry name middle
        set excess [expr {$middle - $median - 0.1}]
        if {$excess < 0.15} {
            continue
        }
        set input [[$block findInst $name] findITerm A]
        set start ""
        set chosen ""
        set net [$input getNet]
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^trunk_(level\d+_\d+_\d+|register_root)$} [$driver getName]]} {
                break
            }
            set arrival [get_property [sta::find_pin [$driver getName]/X] arrival_max_rise]
            if {$start eq ""} {
                set start $arrival
            } elseif {$start - $arrival > $excess} {
                break
            } else {
                set chosen $net
            }
            if {[$driver getName] eq "trunk_register_root"} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$chosen ne ""} {
            $input disconnect
            $input connect $chosen
            utl::info FLW 978 [format "%s %.3f ns behind its clock's median, moved up the trunk to %s" \
                $name [expr {$middle - $median}] [$chosen getName]]
        }
    }
}
estimate_parasitics -placement

# a buffer of the chain adds about 0.1 ns
set added 0
for {set pass 0} {$pass < 4} {incr pass} {
    set arrivals [::register_arrivals]
    set latest [dict create]
    set middles [dict create]
    dict for {name tap} $taps {
        lassign $tap clock sinks
        set middle [::tap_middle $sinks $arrivals]
        if {$middle eq ""} {
            utl::error FLW 975 "no register arrival below $name"
        }
        dict set middles $name $middle
        if {![dict exists $latest $clock] || $middle > [dict get $latest $clock]} {
            dict set latest $clock $middle
        }
    }
    set inserted 0
    dict for {name tap} $taps {
        set gap [expr {[dict get $latest [lindex $tap 0]] - [dict get $middles $name]}]
        if {$pass == 0} {
            utl::info FLW 976 [format "%s %s middle %.3f ns, %.3f ns before its clock's latest" \
                [lindex $tap 0] $name [dict get $middles $name] $gap]
        }
        if {$gap < 0.05} {
            continue
        }
        lassign [[$block findInst $name] getLocation] x y
        for {set i 0} {$i < max(1, round($gap / 0.1))} {incr i} {
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta::find_pin $name/A] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${name}_delay -net_name ${name}_delay_net
            incr inserted
        }
    }
    incr added $inserted
    if {$inserted == 0} {
        break
    }
}
utl::info FLW 977 "$added buffers ahead of [dict size $taps] trunk taps"
