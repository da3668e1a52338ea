# ==========================================================================
# frw_slice.sdc  Slice flow constraints, scan enable left free
# ==========================================================================

set slice_mode flow
source $::env(PROJECT_ROOT)/constraints/frw_slice_common.sdc
