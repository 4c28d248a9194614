# LAYER ADJUSTMENTS
# With the platform's 25% on every layer, global routing left M5 and M6 at
# 20% and 10% use while M2 and M3 carried 42 to 45%, and the detailed router
# took 14 minutes over its first pass and ended it with 9,633 violations.
# Less capacity on the lower layers moves the long wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
