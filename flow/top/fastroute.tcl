# Global routing layers and capacity of the top
# The platform takes a quarter off every layer. The top's last overflow sat on M4 and M5 beside
# the pins of an address-register copy, and the upper layers, which carry the partitions' long buses
# and hold no cell pins, can give up fewer of their tracks. With these, the T6 tree routed globally
# without overflow in four minutes, where the platform's setting had not converged after 30 rounds.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
