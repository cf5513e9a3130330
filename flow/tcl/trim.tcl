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
::eco_electrical first

# a narrow setup margin keeps the repair to the paths that sign-off reads as failing or nearly so
repair_timing -setup -setup_margin $::env(TRIM_SETUP_MARGIN) -skip_pin_swap
eco_report repaired
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
::eco_electrical second
eco_report electrical

set chain_nets {}
source [file join [file dirname [info script]] eco_commit.tcl]
