# Global routing settings

# Layers
# Signals keep to M2 to M7; the clock's trunk nets keep to M5 to M7 (nets at register pins follow the signal range).
set_routing_layers -signal M2-M7 -clock M5-M7

# Capacity of each layer
set_global_routing_layer_adjustment M2-M7 0.25
