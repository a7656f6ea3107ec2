# signals and clocks stay on Metal2 to Metal5; TopMetal1 and TopMetal2 carry the supply grid
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 crowds first, along the rails and at the macro pin edges, so it keeps the most
# room for detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
