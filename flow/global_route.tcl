# At the stock adjustment of 0.25 on every layer, M2 and M3 carried three
# quarters of the routing demand (32% and 43% of their tracks) while M4 to M7
# stayed under 17%. The upper layers are offered more, and the pin layers
# less, so that detailed routing has room to reach the pins.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
