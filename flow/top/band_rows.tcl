# ==========================================================================
# band_rows.tcl  No row on the bands' edges next to the slices
# ==========================================================================

# Sourced as the flow's PRE_TAPCELL_TCL. The first row of the north band
# has its VSS rail at its bottom edge, 0.54 um above the slices' top edge.
# pdngen starts the band's VSS M5 straps above that rail wherever a slice
# lies below (at 199.777 um in run T12), so the rail met the grid only in
# the channels; over slice 0, which has no channel on its west side, the
# cells of that row saw 15.6 mV (2.2%) of VSS drop from the top's own
# current alone, rising along the rail from the channel to the die edge.
# That row is removed, with the rows that the tap step cuts anyway. The
# next row's rails (VDD at its bottom, VSS at its top) both reach the M5
# straps.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_ROOT)/flow/top/top_lib.tcl
set slice_top [top_slice_top $block band_rows 730]

set row_height ""
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  # Rows whose bottom edge lies at or above the slices' top edge and below
  # the third row's
  if {[$box yMin] >= $slice_top && [$box yMin] < $slice_top + 3 * $height - $height / 2} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "band_rows: $removed rows removed above the slices' top edge at [expr {$slice_top / double($dbu)}] um"

# The south band's top row under the slices has its VSS rail at its top
# edge, 0.54 um below the slices' bottom edge, above the end of the band's
# VSS M5 straps (16.223 um in run T18, where the slices' halo stops them;
# the VDD straps reach 16.684 um). That rail met the grid only in the
# channels: in run T18, whose pending copies stand in the south band's top
# rows, it read 35.5 mV (5.07%) of VSS drop over slice 0, which has no
# channel on its west side. That row is removed.
set slice_bottom [top_slice_bottom $block band_rows 730]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  if {[$box yMax] <= $slice_bottom && [$box yMax] > $slice_bottom - 3 * $height + $height / 2} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "band_rows: $removed rows removed below the slices' bottom edge at [expr {$slice_bottom / double($dbu)}] um"
