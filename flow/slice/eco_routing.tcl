# ==========================================================================
# eco_routing.tcl  Slice routing capacity and layers for the ECO stage
# ==========================================================================

# The route stage's settings (grt_layers.tcl), without its clock rule,
# which the database keeps.
set_global_routing_layer_adjustment M2-M5 0.20
set_routing_layers -signal M2-M5 -clock M4-M5
