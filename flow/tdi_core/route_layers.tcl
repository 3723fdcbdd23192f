set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal1 carries the rails and pin access. Metal2 and Metal4 reach the banks' pins, where global routes
# overflowed at 0.65 and 0.15, and the detailed router has room for the difference.
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.05
