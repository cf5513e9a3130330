# worst slack of the loaded constraints at each corner, and the slack at every signal port and
# endpoint; total slack is left out, since it sums the timers' rounding over thousands of endpoints
proc write_figures {file} {
    set channel [open $file w]
    foreach corner {slow fast} {
        foreach side {max min} {
            puts $channel [format "worst %s %s %.4f" $corner $side [worst_slack -corner $corner -$side]]
        }
    }
    set ports {}
    foreach port [get_ports *] {
        if {[get_property $port direction] in {input output inout}} {
            lappend ports [list [get_full_name $port] $port]
        }
    }
    foreach entry [lsort -index 0 $ports] {
        lassign $entry name port
        puts $channel "port $name max [get_property $port slack_max] min [get_property $port slack_min]"
    }
    set ends {}
    foreach pin [sta::endpoints] {
        lappend ends [list [get_full_name $pin] $pin]
    }
    foreach entry [lsort -index 0 $ends] {
        lassign $entry name pin
        puts $channel "end $name max [get_property $pin slack_max] min [get_property $pin slack_min]"
    }
    close $channel
}
