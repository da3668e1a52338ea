# ==========================================================================
# abstract.tcl  Placed slice LEF and Liberty view for one corner
# ==========================================================================

# One corner a session: with several loaded, every view would get the slow
# corner's clock to output.
set corner $::env(SLICE_VIEW_CORNER)
set views $::env(PROJECT_ROOT)/build/slice/abstract
file mkdir $views

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# The driving cell would be counted into every arc of the model.
set ::slice_views 1
read_sdc $::env(PROJECT_ROOT)/flow/slice/frw_slice.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name frw_slice_$corner $views/frw_slice_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/frw_slice.lef
}
