# Global routing layers and capacity of the top
# The platform takes a quarter off every layer. The top's last overflow sat on M4 and M5 beside
# the pins of an address-register copy, and the upper layers, which carry the partitions' long buses
# and hold no cell pins, can give up fewer of their tracks. With these, the T6 tree routed globally
# without overflow in four minutes, where the platform's setting had not converged after 30 rounds.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
#
# T10 had M4 at 0.10 and M6 at 0.05. Its detailed route used 60 to 70% of all M4 and M6 tracks in
# the rows at y 30 to 50 um, where 57% of the router's violations lay: on M4 every M5 strap's via
# stack puts a landing pad on a rail track every 0.54 um for each supply, which blocks two to four
# of the eleven tracks that cross the strap, and the M6 straps take an eighth of M6. M4 and M6 now
# give up 20% and 15%, so that global routing moves horizontal wires out of that band into the
# rows below it, which used 20 to 50%.
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
