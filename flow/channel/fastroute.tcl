# Global routing layers and capacity

# The floorplan stored the platform's settings in the database; these replace them before global routing.

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25

# Over the SRAMs only M6 runs across, between its straps and free bands, and the stock reduction left the router
# 30 rounds of detours there. Keep nearly all of its tracks.
set_global_routing_layer_adjustment M6 0.05
