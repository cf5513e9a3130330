# keep Metal2 and Metal3 light, since crowding them slows detailed routing most
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set max_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer {Metal4 Metal5 TopMetal1} {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $max_level} {
        set_global_routing_layer_adjustment $layer 0.15
    }
}
