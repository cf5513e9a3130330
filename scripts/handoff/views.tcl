# one corner per session: with several corners loaded, the fast model would carry the slow clock-to-output
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
source $::env(KIT_DIR)/setRC.tcl

# flow mode leaves scan_en and scan_mode free, so the model keeps the functional and the shift arcs
set ::sch_timing_view 1
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# sign-off writes a flat layout's parasitics with the divider | because instance names hold a /
source [file join [file dirname [info script]] read_spef.tcl]
read_parasitics $::env(HANDOFF_SPEF)
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
