# ==========================================================================
# eco_fill.tcl  Fill and figures after the ECO stage's routing
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the extraction, which would write the
# drawn H-tree's wiring back as status ROUTED.
source $::env(PROJECT_ROOT)/flow/common/unique_net_names.tcl
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

source $::env(PROJECT_ROOT)/flow/common/eco_lib.tcl
eco_extract $::env(RESULTS_DIR)/5_4_eco.spef
eco_summary "after the repair"
