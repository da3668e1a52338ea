# ==========================================================================
# frw_slice_func.sdc  Slice constraints, functional mode at 1.0 GHz
# ==========================================================================

set slice_mode func
if {[info exists ::env(PROJECT_ROOT)]} {
  source $::env(PROJECT_ROOT)/constraints/frw_slice_common.sdc
  source $::env(PROJECT_ROOT)/constraints/frw_slice_budgets.sdc
} else {
  source constraints/frw_slice_common.sdc
  source constraints/frw_slice_budgets.sdc
}
