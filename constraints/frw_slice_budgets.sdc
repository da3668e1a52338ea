# ==========================================================================
# frw_slice_budgets.sdc  Sign-off budgets of cfg_ and scan_in
# ==========================================================================

# Sourced after frw_slice_common.sdc by the functional mode, and by the
# slice's ECO stage after its routed parasitics are read. The slice's own
# flow (frw_slice.sdc) places, builds its tree and routes with the budgets
# of runs S8 to S20, 0.70 ns on cfg_ and 0.50 ns on scan_in: placed with
# the figures below (run S21), the timing-driven placement moved, and
# global routing overflowed after the route stage's repair (GRT-0232).
# Units are ps.
#
# cfg_: each column's pending copy register stands under its slice's cfg_
# pins, and the flat run of runs T18 and S20 read the latest arrival at
# 248.1 ps at SS; the 300 ps that 0.40 ns gives back are the slice's room
# for hold cells on its cfg_ inputs (run S20: hold -19.4 ps at FF, with
# about 30 ps of setup slack at SS under 0.70 ns).
#
# scan_in: each slice's scan_in comes from a top pin whose own budget is
# 0.50 ns, through the pin buffer and wire (63 to 86 ps) and the tap
# window; the flat run of runs T18 and S20 read up to 586.3 ps (copy 3).
if {![info exists outside]} {
  source /opt/signoff/sdc.tcl
  set outside [at_mean_arrival clk]
}
set_input_delay {*}$outside -min -20 [get_ports cfg_*]
set_input_delay {*}$outside -max 400 [get_ports cfg_*]
set_input_delay {*}$outside -min -20 [get_ports scan_in*]
set_input_delay {*}$outside -max 620 [get_ports scan_in*]
