# ==========================================================================
# frw_slice_shift.sdc  Slice constraints, scan shift at 100 MHz
# ==========================================================================

set slice_mode shift
if {[info exists ::env(PROJECT_ROOT)]} {
  source $::env(PROJECT_ROOT)/constraints/frw_slice_common.sdc
} else {
  source constraints/frw_slice_common.sdc
}
