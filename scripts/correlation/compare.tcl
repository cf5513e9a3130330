# the worst setup endpoints of a routed level on sign-off's extraction, each timed again on the
# flow's own placement and global-route estimates, with launch and capture clock arrivals apart;
# COMPARE_RC names another RC file in place of the kit's setRC.tcl
set here [file dirname [file normalize [info script]]]
set rc_file $::env(KIT_DIR)/setRC.tcl
if {[info exists ::env(COMPARE_RC)] && $::env(COMPARE_RC) ne ""} {
    set rc_file $::env(COMPARE_RC)
}
if {![file readable $rc_file]} {
    puts stderr "compare: cannot read the RC file $rc_file"
    exit 1
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(COMPARE_DB)
source $rc_file
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SCH_SDC)
set_propagated_clock [all_clocks]

proc path_figures {end} {
    # sorted, since an endpoint of two clocks gives one path a group and the first need not be the worst
    set path [lindex [find_timing_paths -to $end -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        return [list NA NA NA NA]
    }
    set points [get_property $path points]
    set arrival [get_property [lindex $points end] arrival]
    set slack [get_property $path slack]
    return [list $slack [get_property [lindex $points 0] arrival] $arrival [expr {$arrival + $slack}]]
}

# an endpoint is a register pin or an output port
proc endpoint_object {name} {
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports -quiet $name]
    }
    if {[llength $object] != 1} {
        puts stderr "compare: no single pin or port named $name"
        exit 1
    }
    return $object
}

read_spef $::env(COMPARE_SPEF)
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count $::env(COMPARE_COUNT) -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
}
array set extracted {}
foreach end $ends {
    set extracted($end) [path_figures [endpoint_object $end]]
}
puts [format "extracted worst %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# each timing's own worst endpoint, which the lists by group can miss
proc worst_endpoint {} {
    return [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] endpoint]
}
set worst [worst_endpoint]
set worst_ends [dict create [get_full_name $worst] $worst]
set worst_figures([get_full_name $worst],extracted) [path_figures $worst]

foreach mode {placement global_routing} {
    if {$mode eq "global_routing"} {
        source [file join $here .. .. flow tcl fastroute.tcl]
        source [file join $here .. .. flow tcl global_route_layers.tcl]
        global_route
    }
    estimate_parasitics -$mode
    puts [format "%s worst %.3f" $mode [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    array set estimated {}
    foreach end $ends {
        set estimated($mode,$end) [path_figures [endpoint_object $end]]
    }
    set worst [worst_endpoint]
    dict set worst_ends [get_full_name $worst] $worst
    dict for {name pin} $worst_ends {
        set worst_figures($name,$mode) [path_figures $pin]
    }
}

read_spef $::env(COMPARE_SPEF)
dict for {name pin} $worst_ends {
    set worst_figures($name,extracted) [path_figures $pin]
}

# launch is the clock's arrival at the start register, required carries the capture clock
puts "endpoint  extracted: slack launch arrival required  placement: slack  global route: slack launch arrival required"
foreach end $ends {
    puts "$end  $extracted($end)  [lindex $estimated(placement,$end) 0]  $estimated(global_routing,$end)"
}

puts "worst endpoint  extracted: slack launch arrival required  placement: slack  global route: slack launch arrival required"
dict for {name pin} $worst_ends {
    foreach mode {extracted placement global_routing} {
        if {![info exists worst_figures($name,$mode)]} {
            set worst_figures($name,$mode) [list NA NA NA NA]
        }
    }
    puts "$name  $worst_figures($name,extracted)  [lindex $worst_figures($name,placement) 0]  $worst_figures($name,global_routing)"
}
