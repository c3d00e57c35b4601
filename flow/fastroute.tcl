# GLOBAL ROUTING LAYERS
# Metal2 carries the cells' and SRAMs' pin access, so it keeps the most room.
# With the scan chains and the scan enable tree routed, 0.65, 0.5, 0.15 and
# 0.15 left 433 gcells of overflow at the east mouth of the capture channel,
# and 0.6, 0.4, 0.1 and 0.1 left 13 there.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
