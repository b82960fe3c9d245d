# Global route layer capacity

# Set the adjustment here, because the platform fixes it at the floorplan
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
