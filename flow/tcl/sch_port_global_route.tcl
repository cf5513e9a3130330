source [file join [file dirname [info script]] antenna_diodes.tcl]
::antenna_diodes "before global route"
source [file join [file dirname [info script]] global_route_layers.tcl]
