# ROUTING LAYERS
# With the platform's 25% reserve, global routing ended with four overflows
# in two gcells above the SRAM pairs after 30 rounds (GRT-0704 proposed 18%).
# The floorplan stage stores the reserve, so it is set again here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
