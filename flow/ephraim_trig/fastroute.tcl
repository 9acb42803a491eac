# Global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 holds the cells' own pin access, so it gets the largest reserve.
# The strip's cells fill 40% of its rows, so the reserves are smaller than
# the lane's; at 0.65, 0.50 and 0.15 the pin register rows at the west end
# overflowed by 1,150 after the clock tree (top_cts_first), 936 of it
# vertical under the analog pins.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
