# ==========================================================================
# eco_fill.tcl  Fill and figures after the ECO stage's routing
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

source $::env(PROJECT_ROOT)/flow/common/unique_net_names.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set line "eco: after the repair"
foreach corner {ss ff} {
  append line [format "  %s setup %.1f hold %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
puts $line
puts "eco: slew violations [sta::max_slew_violation_count],\
  capacitance violations [sta::max_capacitance_violation_count]"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
