# ==========================================================================
# place.mk  Slice placement settings
# ==========================================================================

export MAX_ROUTING_LAYER = M5
export PLACE_DENSITY    = 0.60

# Supplies of repair buffers
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/slice/connect_supplies.tcl
export POST_RESIZE_TCL  = $(PROJECT_ROOT)/flow/slice/connect_supplies.tcl
