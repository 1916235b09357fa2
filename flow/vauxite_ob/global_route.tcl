# Global-route layers and capacities

# Clock nets above the cell rows, as in the slice
set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity held back per layer
# The first top route at the platform's 0.25 on every layer left 15,840
# violations after the detailed router's first pass, most of them on M2 and
# M3 pin access in the spine. M2 and M3 are kept further from capacity than
# the upper layers, as in the slice.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
