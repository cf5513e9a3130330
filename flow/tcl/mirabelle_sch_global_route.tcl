source [file join [file dirname [info script]] wide_legalisation.tcl]
source [file join [file dirname [info script]] antenna_diodes.tcl]
::antenna_diodes "before global route"
source [file join [file dirname [info script]] global_route_layers.tcl]

# the spine's busses run east-west, and with half of Metal3 held back global routing left
# horizontal overflow in the spine (run 11 trial), so the top keeps less of it back
set_global_routing_layer_adjustment Metal3 0.3
source [file join [file dirname [info script]] partition_clock_pins_routed.tcl]
