# setup repair at placement, so that placed slack is judged after a first repair; hold waits for the
# clock tree, and the pass is capped because paths that need RTL changes would keep it busy for an hour
if {$::env(PLACE_REPAIR_TIMING)} {
    estimate_parasitics -placement
    repair_timing_helper -setup -max_iterations $::env(PLACE_REPAIR_ITERATIONS)
}

# supplies of the buffers that sizing and repair added after the power grid
global_connect
