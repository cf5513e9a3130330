set level $::env(HANDOFF_LEVEL)

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(HANDOFF_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HANDOFF_DB)
source [file join [file dirname [info script]] read_spef.tcl]
source [file join [file dirname [info script]] figures.tcl]
foreach corner {slow fast} {
    read_parasitics $::env(HANDOFF_[string toupper $corner]_SPEF) -corner $corner
}

# with both corners loaded, each port budget refers to the register nearest the mean clock
# arrival over both corners, so one file serves a timer that loads them together
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# a load that is set after the parasitics is timed wrongly until they are read again
foreach corner {slow fast} {
    read_parasitics $::env(HANDOFF_[string toupper $corner]_SPEF) -corner $corner
}

write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
write_figures $::env(HANDOFF_FIGURES)
