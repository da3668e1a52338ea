# ==========================================================================
# post_cts.tcl  Slice constraints on the built tree, then repair
# ==========================================================================

# Port budgets count from the mean register clock arrival, which is only
# known once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/slice/frw_slice.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
