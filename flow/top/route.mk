# ==========================================================================
# route.mk  Top routing, final report and GDS settings
# ==========================================================================

# The ASAP7 technology LEF carries no antenna rules, so there is nothing
# for antenna repair to find.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Units below the taps that global routing shows more than 30 ps ahead of
# the register mean take delay cells (port register skew at sign-off)
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top/grt_ports.tcl

# M8 and M9 get their resistance before the final drop analysis
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/top/final_rc.tcl

# Slice layout, and the SRAMs inside it, which have none
export ADDITIONAL_GDS   = $(PROJECT_ROOT)/build/slice/results/asap7/frw_slice/base/6_final.gds
export GDS_ALLOW_EMPTY  = fakeram.*

# Detailed routing stops after 24 rounds: later rounds mend a handful of
# markers at the cost of most of the run, and what is left stands in the
# routing check.
export DETAILED_ROUTE_END_ITERATION = 24
