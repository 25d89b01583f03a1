# Global route's share of Metal2 and Metal3, by level (flow/levels)
set_global_routing_layer_adjustment Metal2 $::env(SRP_ROUTE_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(SRP_ROUTE_METAL3)
