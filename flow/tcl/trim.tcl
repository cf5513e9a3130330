# second repair round on the routed ECO result, timed on sign-off's extraction of that result;
# the ECO times its own rerouted nets without extraction, so its estimate missed sign-off by
# +0.47 ns on the partition and -0.26 ns on the top (run 17), and the last few endpoints and
# electrical pins are repaired here on the real parasitics, with no chain removal or clock work
set eco_buffer_prefix trim_buffer
source [file join [file dirname [info script]] eco_session.tcl]

source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] global_route_layers.tcl]
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] eco_procs.tcl]

# the early macro clock pins join a tree net, which can then exceed the fanout limit (run 19:
# clknet_leaf_13_clk_core with the ECO's two delay buffers ahead of clock gates, four antenna
# diodes and a dummy load); a buffer there delayed either level 7's clock or the registers
# behind it, and hold missed by 0.017 and 0.077 ns at sign-off, so a clock sink moves instead
# to the nearby leaf net whose sinks' clock arrives closest to its own
set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend srams $inst
    }
}
set clock_nets {}
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        if {[string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict set clock_nets [[$iterm getNet] getName] 1
        }
    }
}
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
    }
}
set dbu [$block getDbUnitsPerMicron]
set moved_clock_nets {}
dict for {name unused} $clock_nets {
    set net [$block findNet $name]
    set registers {}
    set loads 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        if {![$master isBlock] && ![string match *antenna* [$master getName]]
            && ![string match clkload* [[$iterm getInst] getName]]} {
            lappend registers $iterm
        }
    }
    while {$loads > 8 && [llength $registers]} {
        set iterm [lindex $registers 0]
        set registers [lrange $registers 1 end]
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set own [get_property [get_pins $pin_name] arrival_max_rise]
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set best_difference 1e9
        foreach leaf $leaves {
            set leaf_net [[$leaf findITerm X] getNet]
            if {$leaf_net eq "NULL" || $leaf_net eq $net || [llength [$leaf_net getITerms]] > 8
                || [llength [$leaf_net getITerms]] < 3} {
                continue
            }
            lassign [$leaf getLocation] leaf_x leaf_y
            if {abs($leaf_x - $x) + abs($leaf_y - $y) > 200 * $dbu} {
                continue
            }
            set sample ""
            foreach other [$leaf_net getITerms] {
                if {[$other isInputSignal] && ![string match *antenna* [[[$other getInst] getMaster] getName]]} {
                    set sample [[$other getInst] getName]/[[$other getMTerm] getName]
                    break
                }
            }
            if {$sample eq ""} {
                continue
            }
            set difference [expr {abs([get_property [get_pins $sample] arrival_max_rise] - $own)}]
            if {$difference < $best_difference} {
                set best $leaf_net
                set best_difference $difference
            }
        }
        if {$best eq ""} {
            utl::warn FLW 920 "$pin_name: no leaf net within 200 um with room"
            continue
        }
        $iterm disconnect
        $iterm connect $best
        lappend moved_clock_nets $name [$best getName]
        incr loads -1
        utl::info FLW 918 [format "%s: moved from %s to %s, arrival %.3f ns, %.3f ns apart" $pin_name $name \
            [$best getName] $own $best_difference]
    }
}

::eco_near_limit first 0.98

::eco_electrical first

# a narrow setup margin keeps the repair to the paths that sign-off reads as failing or nearly so
repair_timing -setup -setup_margin $::env(TRIM_SETUP_MARGIN) -skip_pin_swap
eco_report repaired

# the repair left the partition's level-6 macro read into heap/stage_left[131] at -0.056 ns
# (run 18, sign-off), with every gate on it already buffered; a register that still misses gets
# its own clock later, one buf_2 at a time, while the paths that it launches and its own hold
# keep the margin
proc ::worst_slack_through {pins kind} {
    set paths [find_timing_paths {*}$pins -path_delay $kind -group_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# path objects go stale once the netlist changes, so the endpoints are kept by name
set failing {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    lappend failing [get_full_name [get_property $path endpoint]]
}
set skewed 0
foreach name $failing {
    set end [get_pins $name]
    set cell [get_cells -of_objects $end]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {![llength $clock_pin] || [get_property $end direction] ne "input"} {
        continue
    }
    for {set count 0} {$count < 4} {incr count} {
        set setup [::worst_slack_through [list -to $end] max]
        set launched [::worst_slack_through [list -from $cell] max]
        set hold [::worst_slack_through [list -to $end] min]
        if {$setup >= $::env(TRIM_SETUP_MARGIN) || $launched < $::env(TRIM_SETUP_MARGIN) + 0.15
            || $hold < $::env(ECO_HOLD_MARGIN) + 0.15} {
            break
        }
        lassign [pin_location $clock_pin] x y
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin -location [list $x $y] \
            -buffer_name skew_delay -net_name skew_delay_net
        incr skewed
    }
    if {$count > 0} {
        utl::info FLW 926 [format "%s: %d clock buffers, setup %.3f ns, launched paths %.3f ns, hold %.3f ns" \
            [get_full_name $cell] $count [::worst_slack_through [list -to $end] max] \
            [::worst_slack_through [list -from $cell] max] [::worst_slack_through [list -to $end] min]]
    }
}
utl::info FLW 917 "$skewed clock buffers for useful skew"
eco_report skewed
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
::eco_near_limit second 0.98
::eco_electrical second
eco_report electrical

set chain_nets $moved_clock_nets
source [file join [file dirname [info script]] eco_commit.tcl]
