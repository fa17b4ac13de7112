# Global routing layers and capacity of the top
# The platform takes a quarter off every layer. The strip's overflow is horizontal, where the
# partitions' buses cross the logic towards the middle, so the upper layers, which carry those long
# runs and hold no cell pins, keep more of their tracks.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
