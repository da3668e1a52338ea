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

# The lowest bottom edge of the placed slices (dbu)
proc top_slice_bottom {block script id} {
  set slice_bottom ""
  foreach inst [$block getInsts] {
    if {[string match u_slice_* [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
      set y [[$inst getBBox] yMin]
      if {$slice_bottom eq "" || $y < $slice_bottom} {
        set slice_bottom $y
      }
    }
  }
  if {$slice_bottom eq ""} {
    utl::error FLW $id "$script: no slice placed"
  }
  return $slice_bottom
}
