# Routing reserve before global routing

# Keep 5% of each layer's tracks in reserve instead of the platform's 25%,
# as in the partition, where the RAMs' fully populated M4 pin edges left
# overflow under any larger reserve
set_global_routing_layer_adjustment M2-M7 0.05
