source [file join [file dirname [info script]] antenna_diodes.tcl]
source [file join [file dirname [info script]] global_route_layers.tcl]
