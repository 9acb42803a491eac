# Signal layers and global-route capacity by layer

set_routing_layers -signal Metal2-Metal5

# Metal2 and Metal3 carry most pin access, so the global router keeps more of
# them in reserve; Metal4 and Metal5 carry the long runs between bands.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
