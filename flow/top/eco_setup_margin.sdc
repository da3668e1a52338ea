# ==========================================================================
# eco_setup_margin.sdc  Setup uncertainty of the top's ECO repair
# ==========================================================================

# Sourced by the top's ECO stage (ECO_EXTRA_SDC in flow/top/top.mk) before
# its register swaps and repair, which then aim 10 ps past sign-off's 30
# ps of setup uncertainty. The repair times the nets that it changes on
# placement estimates, and their routed wires came out slower: the
# repair's estimate against the fill session's extraction read +9.5 to
# -9.6 ps at SS in run T23, -13.8 to -18.0 ps in trial TP4 and +5.4 to
# -7.7 ps in trial TP4b (the enable tree of out_ready into the output
# stage's port registers). Hold uncertainty stays at sign-off's 10 ps.
# Units are ps.
set_clock_uncertainty -setup 40 [get_clocks clk]
