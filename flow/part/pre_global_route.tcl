# Routing reserve before global routing

# Keep 5% of each layer's tracks in reserve instead of the platform's 25%.
# Each RAM has a pin on every M4 track of its pin edge, and their escapes
# need the tracks beside the RAMs.
set_global_routing_layer_adjustment M2-M6 0.05
