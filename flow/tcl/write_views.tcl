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
