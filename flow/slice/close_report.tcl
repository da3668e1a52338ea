# ==========================================================================
# close_report.tcl  Slice timing after the closing repairs, with budgets
# ==========================================================================

# The final figures of the ECO stage (eco_fill.tcl) are timed on the
# flow's constraints; these are timed as in the ECO's repairs, on the
# extraction of the routed result, with the sign-off budgets
# (ECO_EXTRA_SDC), and the router's markers counted.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
foreach extra $::env(ECO_EXTRA_SDC) {
  source $extra
}
set unit [expr {1e-12 / [sta::unit_scale time]}]
set handle [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
puts [format "close: routed and extracted: setup at SS %.1f ps, hold at FF %.1f ps, %d router markers" \
        [expr {[sta::worst_slack -max -corner ss] / $unit}] \
        [expr {[sta::worst_slack -min -corner ff] / $unit}] $markers]
puts "close: slew violations [sta::max_slew_violation_count],\
  capacitance violations [sta::max_capacitance_violation_count]"
set report $::env(REPORTS_DIR)/5_6_close_paths.rpt
sta::redirect_file_begin $report
report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout input_pins} -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -fields {slew cap fanout input_pins} -digits 1
sta::redirect_file_end
puts "close: worst paths in [file tail $report]"
