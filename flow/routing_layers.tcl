# Routing layers and capacity

# Keep TopMetal2 free for the modem top
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Derate Metal2 and Metal3 more, where cell pins and SRAM pins crowd
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
