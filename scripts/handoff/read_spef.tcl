# the SPEF's own divider is used while it is read, then the usual one is restored
proc read_parasitics {spef args} {
    set header [exec grep -m 1 {^\*DIVIDER} $spef]
    sta::set_path_divider [lindex $header 1]
    read_spef {*}$args $spef
    sta::set_path_divider /
}
