# LAYER ADJUSTMENTS
# Pins and rails crowd M2 to M4. The SRAMs block those layers, so M5 to M7
# carry every wire across a macro row, and they keep less in reserve.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
