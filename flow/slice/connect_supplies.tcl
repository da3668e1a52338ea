# ==========================================================================
# connect_supplies.tcl  Supply pins of cells added by repair
# ==========================================================================

# Buffers added by timing-driven placement and repair come without supply
# connections: apply the grid's global connection rules to them.
global_connect
