# ==========================================================================
# macro_place.tcl  Slice SRAM, pin and keep-out placement
# ==========================================================================

# Generate the plan from the floorplan database
set plan $::env(OBJECTS_DIR)/floorplan_slice.tcl
exec $::env(OPENROAD_EXE) -python -exit $::env(PROJECT_ROOT)/scripts/floorplan_slice.py \
  $::env(RESULTS_DIR)/2_1_floorplan.odb $plan >@ stdout 2>@ stderr

# Apply it
source $plan
