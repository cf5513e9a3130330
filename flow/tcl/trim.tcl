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
# clkbuf_leaf_13_clk_core with 9 loads); its registers move to a new buffer so that the
# macros keep their early clock (splitting the loads in order delayed level 7's clock, and its
# inputs missed hold by 0.017 ns at sign-off)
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
            dict set clock_nets [[$iterm getNet] getName] [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
dict for {name macro_pin} $clock_nets {
    set driver ""
    set registers {}
    set kept 0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $macro_pin]]] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } elseif {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            incr kept
        } else {
            lappend registers $pin
        }
    }
    if {$driver eq "" || [llength $registers] + $kept <= 8} {
        continue
    }
    lassign [pin_location $driver] x y
    while {[llength $registers] + $kept > 8} {
        eco_buffer $name $x $y [lrange $registers 0 6]
        set registers [lreplace $registers 0 6]
        incr kept
    }
    utl::info FLW 918 "$name: registers moved behind a buffer, its macro clock pins kept"
}

# report_check_types -violators left out an SRAM output 0.19 fF over its 64 fF limit at the
# slow corner (run 19), so every SRAM output net above 98% of that limit is buffered at its pin
set slow [sta::find_scene slow]
set loaded_outputs 0
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set net [get_nets -of_objects $pin]
        if {[sta::Net_capacitance $net $slow max] > 0.98 * 0.064e-12} {
            lassign [pin_location $pin] x y
            eco_buffer [get_full_name $net] $x $y {}
            incr loaded_outputs
        }
    }
}
utl::info FLW 919 "$loaded_outputs SRAM outputs near their capacitance limit buffered"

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
        utl::info FLW 916 [format "%s: %d clock buffers, setup %.3f ns, launched paths %.3f ns, hold %.3f ns" \
            [get_full_name $cell] $count [::worst_slack_through [list -to $end] max] \
            [::worst_slack_through [list -from $cell] max] [::worst_slack_through [list -to $end] min]]
    }
}
utl::info FLW 917 "$skewed clock buffers for useful skew"
eco_report skewed
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
::eco_electrical second
eco_report electrical

set chain_nets {}
source [file join [file dirname [info script]] eco_commit.tcl]
