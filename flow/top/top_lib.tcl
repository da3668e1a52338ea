# ==========================================================================
# top_lib.tcl  Procedures shared by the top's flow scripts
# ==========================================================================

# The highest top edge of the placed slices (dbu); stops with the caller's
# message id when no slice is placed.
proc top_slice_top {block script id} {
  set slice_top ""
  foreach inst [$block getInsts] {
    if {[string match u_slice_* [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
      set y [[$inst getBBox] yMax]
      if {$slice_top eq "" || $y > $slice_top} {
        set slice_top $y
      }
    }
  }
  if {$slice_top eq ""} {
    utl::error FLW $id "$script: no slice placed"
  }
  return $slice_top
}
