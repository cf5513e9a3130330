# utilization and clock insertion of one level, for the targets that signoff does not measure
set kit $::env(KIT_DIR)
foreach lib $::env(TARGET_LIBS) {
    read_liberty $lib
}
read_db $::env(TARGET_DB)

# utilization of the level's own area, macros and partitions taken out of the core
source [file join [file dirname [info script]] .. .. flow tcl level_area.tcl]
set block [ord::get_db_block]
set area [level_area $block]
dict with area {
    puts [format "figure utilization %.3f" [expr {$cell_area / ($core_area - $macro_area)}]]
}

# clock insertion, with the tree's arrivals; before the tree is built there is nothing to measure
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree_buffers
    }
}
if {$tree_buffers == 0} {
    puts "figure clock_tree none"
    exit 0
}
source $kit/setRC.tcl
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TARGET_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clock clk_core -digits 3
