# setup repair at placement, so that placed slack is judged after a first repair; hold waits for the
# clock tree, and the pass is capped because paths that need RTL changes would keep it busy for an hour
if {$::env(PLACE_REPAIR_TIMING)} {
    source [file join [file dirname [info script]] rebuffer_chains.tcl]
    estimate_parasitics -placement
    repair_timing_helper -setup -max_iterations $::env(PLACE_REPAIR_ITERATIONS)
    # the chains that the pass strung go (tcl/rebuffer_chains.tcl), and a second pass sizes and
    # swaps without buffering, since with buffering it strings them again (on run 18's placement:
    # 8 chains of 90 buffers and -1.741 ns; without buffering, -0.634 ns)
    ::sch_remove_rebuffer_chains [ord::get_db_block] 200.0 placement
    estimate_parasitics -placement
    repair_timing_helper -setup -max_iterations $::env(PLACE_REPAIR_ITERATIONS) -skip_buffering
}

# supplies of the buffers that sizing and repair added after the power grid
global_connect
