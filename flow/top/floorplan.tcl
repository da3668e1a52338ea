# ==========================================================================
# floorplan.tcl  Slice row, pins and slice links of frw_top
# ==========================================================================

# Slices and pins, as planned by scripts/floorplan_top.py
source $::env(TOP_PLAN_DIR)/plan.tcl

# Slice links
# The seam and status links run flop to flop between neighbouring slices
# with nothing between the pins, so no repair step may buffer their nets.
set link_nets 0
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set slice_only 1
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
      set slice_only 0
    }
  }
  if {$slice_only} {
    $net setDoNotTouch 1
    incr link_nets
  }
}
puts "floorplan: $link_nets slice-to-slice link nets held"
