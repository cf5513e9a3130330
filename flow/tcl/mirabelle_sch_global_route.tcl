source [file join [file dirname [info script]] partition_antennas.tcl]
source [file join [file dirname [info script]] global_route_layers.tcl]
