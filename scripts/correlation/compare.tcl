# the worst setup endpoints of a routed level on sign-off's extraction, each timed again on the
# flow's own placement and global-route estimates, with launch and capture clock arrivals apart
set kit $::env(KIT_DIR)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(COMPARE_DB)
source $kit/setRC.tcl
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SCH_SDC)
set_propagated_clock [all_clocks]

proc path_figures {end} {
    set path [lindex [find_timing_paths -to $end -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        return [list NA NA NA NA]
    }
    set points [get_property $path points]
    set arrival [get_property [lindex $points end] arrival]
    set slack [get_property $path slack]
    return [list $slack [get_property [lindex $points 0] arrival] $arrival [expr {$arrival + $slack}]]
}

read_spef $::env(COMPARE_SPEF)
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count $::env(COMPARE_COUNT) -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
}
array set extracted {}
foreach end $ends {
    set extracted($end) [path_figures [get_pins $end]]
}
puts [format "extracted worst %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

foreach mode {placement global_routing} {
    if {$mode eq "global_routing"} {
        source [file join [file dirname [info script]] .. .. flow tcl fastroute.tcl]
        source [file join [file dirname [info script]] .. .. flow tcl global_route_layers.tcl]
        global_route
    }
    estimate_parasitics -$mode
    puts [format "%s worst %.3f" $mode [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    array set estimated {}
    foreach end $ends {
        set estimated($mode,$end) [path_figures [get_pins $end]]
    }
}

# launch is the clock's arrival at the start register, required carries the capture clock
puts "endpoint  extracted: slack launch arrival required  placement: slack  global route: slack launch arrival required"
foreach end $ends {
    puts "$end  $extracted($end)  [lindex $estimated(placement,$end) 0]  $estimated(global_routing,$end)"
}
