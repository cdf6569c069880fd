# Top routing layers

# Global-route capacity
set_global_routing_layer_adjustment M2-M7 0.2

# Hold margin at global route
# Hold is repaired to 8 ps. At 20 ps, as in the tile, 6,167 endpoints fell inside the margin with none below
# 11 ps, and each hold buffer rerouted its nets globally: the repair had not ended after 45 minutes.
set route_hold_margin 8

# Scan enable repaired at global route
# The scan enable is held by case analysis in func, which repair leaves alone. In run top-r15 the scan enable of
# tile 0's stage G was routed round the tile, for 1.5 ns of slew at global route, and the ECO's repair, which
# rebuilds a net from its placement estimate, could not see why.
set route_repair_test_ports 1
