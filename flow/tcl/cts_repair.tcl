# port budgets move to the tree's mean arrival once it is built, so the SDC is read again
# before the repair that the stock step was told to skip
if {[info exists ::env(EARLY_CLOCK_MACROS)]} {
    source [file join [file dirname [info script]] early_macro_clock.tcl]
}

set ::clock_tree_built 1
read_sdc $::env(SCH_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# the tree builder moves each clock gate to its registers, which can leave the gate's enable a
# long net on a small driver: run 19's top had 16 ingress FIFO enables of 1 mm at 3.6 ns of slew
# against the limit of 2.51 ns after the tree, which no repair saw until global routing, and the
# worst of them read -0.959 ns on sign-off's extraction; so design rules are repaired first
repair_design_helper
estimate_parasitics -placement
# setup first, then the rebuffer chains that it strung go and a pass without buffering follows, as
# at placement (tcl/place_repair.tcl); hold last, so that no setup move undoes a hold buffer
source [file join [file dirname [info script]] rebuffer_chains.tcl]
repair_timing_helper -setup
::sch_remove_rebuffer_chains [ord::get_db_block] 200.0 "clock tree"
estimate_parasitics -placement
repair_timing_helper -setup -skip_buffering
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
