# one corner per session: with several corners loaded, the fast model would carry the slow clock-to-output
set corner $::env(VIEW_CORNER)
set kit $::env(KIT_DIR)
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/lib/sg13g2_stdcell_[dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner].lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $kit/lib/${sram}_$suffix.lib
}
# the model would count the driving cell into every arc, so the views are written without it
set ::sch_timing_view 1
if {$::env(VIEW_STAGE) eq "place"} {
    read_db $::env(RESULTS_DIR)/3_place.odb
    source $kit/setRC.tcl
    read_sdc $::env(SCH_SDC)
    estimate_parasitics -placement
} else {
    read_db $::env(RESULTS_DIR)/6_final.odb
    source $kit/setRC.tcl
    set ::clock_tree_built 1
    read_sdc $::env(SCH_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(RESULTS_DIR)/6_final.spef
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name sch_port_$corner $::env(VIEWS_DIR)/sch_port_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/sch_port.lef
}

# register insertion from the clock pin, for the top's tree; the model's arcs carry it, but
# the tree builder reads no latency from them; the SRAMs' clock pins are early on purpose
if {$corner eq "slow" && $::env(VIEW_STAGE) ne "place"} {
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
        utl::error FLW 950 "no register clock arrival in the partition"
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set channel [open $::env(VIEWS_DIR)/sch_port_insertion.txt w]
    puts $channel [format "clk_core slow registers %d min %.3f max %.3f middle %.3f" \
        [llength $arrivals] $low $high [expr {($low + $high) / 2.0}]]
    close $channel
}
