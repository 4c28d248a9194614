# LAYER ADJUSTMENTS
# The tile's settings, which moved long wires off M2 and M3. M7 is the only
# layer across the tiles, where the broadcast and the spine's long nets pass.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
