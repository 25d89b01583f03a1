# Signal layers and global-route capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries the cells' pin access and every macro pin, so it is held
# back most; the upper layers keep nearly all their tracks. The level sets
# the two lower layers' share (flow/levels).
set_global_routing_layer_adjustment Metal2 $::env(SRP_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(SRP_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
