# The engine's global-route layers and adjustments, for a stage that routes
# the engine globally again after the global route stage (the ECO). The
# global route stage holds the same settings inline, with the reasons for
# each; it is to source this file at its next change, which reruns it.

set_routing_layers -signal M2-M8 -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M8 1.0
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.15
