# Placement estimates congestion with one flat reduction. The routing step sets
# its own per-layer reductions before global routing.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
