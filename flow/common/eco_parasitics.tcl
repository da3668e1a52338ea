# ==========================================================================
# eco_parasitics.tcl  Parasitics of the routed database for the ECO stage
# ==========================================================================

# A session of its own: the extractor writes every net's wiring back as
# status ROUTED, so that the top's drawn H-tree, whose wiring of status
# FIXED the ECO stage keeps, would lose that status in the ECO's own
# session and be ripped up and laid again by the router (top run T15's
# first ECO, setup -158.8 ps at SS). A database written after extraction
# also made the detailed router's next run on the kept wires fail: slice
# run S15's first try, whose leaf session had extracted and written the
# database, went to 324,951 markers at 30% of the router's first round,
# where the same route on a database never extracted stayed at 40. Here
# the database is extracted and not written; the ECO's sessions read the
# parasitics (ECO_SPEF).

source $::env(SCRIPTS_DIR)/load.tcl
if {[env_var_exists_and_non_empty ECO_INPUT_DB]} {
  load_design $::env(ECO_INPUT_DB) 5_route.sdc
} else {
  load_design 5_3_fillcell.odb 5_route.sdc
}
source $::env(PROJECT_ROOT)/flow/common/unique_net_names.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
