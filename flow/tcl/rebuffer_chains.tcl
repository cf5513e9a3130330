# chains of single-load rebuffers that timing repair strings along a path: on the partition of
# run 18 placement repair put 52 sg13g2_buf_1 in series (4.3 ns) ahead of store.push_waited,
# each one taking that register's load off a net that a worse path shared, until the register
# itself was the worst endpoint (-1.417 ns placed; +3.5 ns without the chain); a chain whose
# driver and loads lie further apart than max_span um also carries a long net (run 16: removing
# one on a net of 740 um cost 0.6 ns at sign-off), so only shorter ones are returned
proc ::eco_is_rebuffer {inst} {
    return [expr {[string match *rebuffer* [$inst getName]]
        && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

# returns {names kept_chains removed_chains}: the members of every chain within max_span um
proc ::sch_rebuffer_chains {block max_span} {
    set next_rebuffer {}
    set has_previous {}
    foreach inst [$block getInsts] {
        if {![::eco_is_rebuffer $inst]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
            continue
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load ne $inst && [::eco_is_rebuffer $load]} {
                dict set next_rebuffer [$inst getName] [$load getName]
                dict set has_previous [$load getName] 1
            }
        }
    }
    set chain_names {}
    set kept_chains 0
    set removed_chains 0
    dict for {head unused} $next_rebuffer {
        if {[dict exists $has_previous $head]} {
            continue
        }
        set members [list $head]
        set name $head
        while {[dict exists $next_rebuffer $name]} {
            set name [dict get $next_rebuffer $name]
            lappend members $name
        }
        # the driver ahead of the chain and the loads behind it
        set points {}
        foreach iterm [[[[$block findInst $head] findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend points [[$iterm getInst] getLocation]
            }
        }
        set tail [$block findInst [lindex $members end]]
        foreach iterm [[[$tail findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend points [[$iterm getInst] getLocation]
            }
        }
        set xs {}
        set ys {}
        foreach point $points {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
        if {$span <= $max_span} {
            lappend chain_names {*}$members
            incr removed_chains
        } else {
            incr kept_chains
        }
    }
    return [list $chain_names $kept_chains $removed_chains]
}

# removes the chains within max_span um and reports them; returns the nets that they drove or read
proc ::sch_remove_rebuffer_chains {block max_span label} {
    lassign [::sch_rebuffer_chains $block $max_span] names kept removed
    set nets {}
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
    }
    # remove_buffers with no names would strip every buffer, the clock tree too
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    utl::info FLW 916 "$label: $removed rebuffer chains within $max_span um removed ([llength $names] buffers),\
        $kept longer ones kept"
    return $nets
}
