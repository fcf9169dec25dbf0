# Global routing layers
# M8 stays in the range with no capacity, so that no signal takes it. The router treats a single
# free layer between a macro's obstructions and the top of the range as blocked, and with M7 on
# top it gave M7 no capacity over the partitions, whose obstructions cover M1 to M6.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M8 1.0
