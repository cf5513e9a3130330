define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(HANDOFF_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)
source [file join [file dirname [info script]] figures.tcl]

# the Verilog reader escapes a / inside a name, as the SPEF reader does under the divider |
read_sdc $::env(HANDOFF_SDC_OUT)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(HANDOFF_[string toupper $corner]_SPEF)
}

write_figures $::env(HANDOFF_FIGURES)
