# ==========================================================================
# place_repair.tcl  Electrical and setup repair of the placed top
# ==========================================================================

# The top's long wires are known only once its cells are placed. Global
# placement buffers and sizes them on estimates, so slew and setup are
# repaired once more here and the cells are legalized again. Hold waits for
# the clock tree, because the clocks are still ideal.

# The configuration decode registers and pending copies that config_place.tcl
# held fixed (FIRM) are released, so that repair may size them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_config\.(value_q|enable_write_q|height_write_q|width_write_q|cfg_width|cfg_height|cfg_left|cfg_right)} [$inst getName]]
      && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "place_repair: $released configuration registers released"
estimate_parasitics -placement

# A 20% slew margin splits the long vertical wires from the core ports to
# the south band into shorter stages, which also shortens their delay.
repair_design -slew_margin 20 -cap_margin 20

# Buffer removal would undo those stages, so setup repair keeps them.
repair_timing -setup -repair_tns 100 -setup_margin 10 -skip_buffer_removal

detailed_placement
check_placement
estimate_parasitics -placement
