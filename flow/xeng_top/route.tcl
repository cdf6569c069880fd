# Top routing layers

# Global-route capacity
set_global_routing_layer_adjustment M2-M7 0.2

# Hold margin at global route
# Hold is repaired to 8 ps. At 20 ps, as in the tile, 6,167 endpoints fell inside the margin with none below
# 11 ps, and each hold buffer rerouted its nets globally: the repair had not ended after 45 minutes.
set route_hold_margin 8
