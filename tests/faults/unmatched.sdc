# ==========================================================================
# unmatched.sdc  Deliberately broken constraint naming no port
# ==========================================================================

# Deliberate test damage: this port does not exist, so the flow's check
# must report a constraint that matches nothing.
set_input_delay -clock clk 100 [get_ports no_such_port]
