# the top's trim works to a slew limit 3% inside the library's: its rerouted nets carry no
# extraction, and in run 18 a clock gate's enable in dispatch lane 3 came out of the trim at
# 2.509 ns against 2.507 ns at sign-off, after the ECO had left it just under; a design-wide
# capacitance limit would also bind the large buffers, whose own limits are higher (a trial at
# 0.29 pF buffered 281 nets)
rename read_sdc read_sdc_with_limits
proc read_sdc {args} {
    read_sdc_with_limits {*}$args
    set_max_transition [expr {0.97 * 2.507}] [current_design]
}

source [file join [file dirname [info script]] trim.tcl]
