# ==========================================================================
# grt_clock.tcl  Slice route after the repairs, and clock arrivals on its
#                parasitics
# ==========================================================================

# Every net is routed again with the first route's settings, congestion
# iterations and extra iterations included, so that the edges that the
# incremental routes of the repairs left over capacity (grt_layers.tcl)
# are spread again before detailed routing. The guides that detailed
# routing reads are those of this route. The report file is named here:
# otherwise the router writes its reports into the working folder.
puts "grt_clock: every net routed again after the repairs"
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repairs.rpt
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(PROJECT_ROOT)/flow/slice/clock_report.tcl
estimate_parasitics -global_routing
clock_report $::env(REPORTS_DIR)/clock_arrivals_grt.rpt
