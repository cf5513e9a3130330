export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PLACE_UTILIZATION_MAX = 0.70
export MACRO_COUNT = 4
export MACRO_HALO_X = 10
export MACRO_HALO_Y = 80
export PIN_SIDES = *:bottom
export SCAN_CHAINS = clk_core:0 clk_core:1
