# ==========================================================================
# frw_top.sdc  Top level flow constraints, scan enable left free
# ==========================================================================

source $::env(PROJECT_ROOT)/constraints/frw_top_func.sdc

# The flow repairs the scan enable tree too, which it skips on a constant
# net, so scan_en is released here.
unset_case_analysis [get_ports scan_en]

# Scan enable settles within one shift cycle, so its paths get the shift
# period of ten functional cycles.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9  -hold  -from [get_ports scan_en]
