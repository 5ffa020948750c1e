# Global routing setup, shared by the repair and routing stages

# Reserve routing capacity by layer
# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve.
set top_signal_layer [lindex [split $::env(ROUTING_LAYERS) -] 1]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15

# Route the clock trees above Metal2
set_routing_layers -clock Metal3-Metal5
