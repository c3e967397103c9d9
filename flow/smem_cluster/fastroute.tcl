# -----------------------------------------------------------------------------
# fastroute.tcl : global routing layers and capacity
# -----------------------------------------------------------------------------
# The spine's buses run east to west on M2, M4 and M6, its only horizontal
# layers below the supply mesh, and turn into the lanes' pins, where the
# detailed router fills these layers without a violation. Their global-route
# capacity is cut by 10%, the least the router takes, in place of the
# platform's quarter.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
