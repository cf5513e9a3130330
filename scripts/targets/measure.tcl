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
# sign-off's extraction where the database is the one it read, as for the partition's views;
# the placement estimate read the partition's registers 0.48 ns later than the extraction
if {[info exists ::env(TARGET_SPEF)] && $::env(TARGET_SPEF) ne ""} {
    read_spef $::env(TARGET_SPEF)
    puts "figure parasitics extracted"
} else {
    estimate_parasitics -placement
    puts "figure parasitics estimated"
}
report_clock_latency -clock clk_core -digits 3

# standard-cell registers only, since the SRAMs' clock pins are taken early on purpose
set arrivals {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
    }
}
if {[llength $arrivals] == 0} {
    puts "figure register_insertion none"
    exit 1
}
puts [format "figure register_insertion %d %.3f %.3f" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# the top tree's own delay to each partition's clock pin
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sch_port"} {
        set arrival [get_property [sta::find_pin [$inst getName]/clk_core] arrival_max_rise]
        if {![string is double -strict $arrival]} {
            puts "figure partition_pin [$inst getName] none"
            exit 1
        }
        puts [format "figure partition_pin %s %.3f" [$inst getName] $arrival]
    }
}
