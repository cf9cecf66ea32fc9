# Routing reserve before global routing

# Keep 15% of each layer's tracks in reserve instead of the platform's 25%
set_global_routing_layer_adjustment M2-M6 0.15
