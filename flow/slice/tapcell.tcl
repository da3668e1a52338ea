# ==========================================================================
# tapcell.tcl  Slice well taps and end caps
# ==========================================================================

set tap_master $::env(TAP_CELL_NAME)
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Short rows beside the SRAMs
# tapcell can leave a row shorter than about 14 um beside a macro without a
# tap, and its cells would then sit too far from one: give any such row a tap
# at its west end.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_master]
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    lappend tapped [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  foreach tap $tapped {
    lassign $tap x0 y0 x1
    if {$y0 == [$box yMin] && $x1 > [$box xMin] && $x0 < [$box xMax]} {
      set has_tap 1
      break
    }
  }
  if {!$has_tap} {
    set inst [odb::dbInst_create $block $master "TAP_SHORT_ROW_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
  }
}
puts "Added $added taps on short rows"
