# ==========================================================================
# eco_routing.tcl  Slice routing capacity and layers for the ECO stage
# ==========================================================================

# The route stage's settings (grt_layers.tcl), without its clock rule,
# which the database keeps.
set_global_routing_layer_adjustment M2-M5 0.20
set_routing_layers -signal M2-M5 -clock M4-M5

# SRAM edges
# --------------------------------------------------------------------------
# The SRAMs block M1 to M4 over their whole outline and leave M5 free, and
# their pins stand on M4 at one side edge. In every slice run from S28 to
# S31 the router's last markers stood at the east edge of bank 2's wide
# SRAM (x = 73.312 um), on two nets, and it left them through all its
# iterations:
# - net _02070_ ran on the M5 track 0.244 um inside the edge (x = 73.068)
#   and came down to M4 there, so that its M4 stub lay in the SRAM's M4
#   blockage and on its VDD pin (two shorts; an M5 track inside the
#   outline can carry a wire over the SRAM but can take no via down);
# - net3507 ran on the first M3 track outside the edge (x = 73.341), whose
#   M2 via enclosure came within 15 nm of the SRAM's M2 blockage (metal
#   spacing).
# So M5 is blocked over a band of 0.48 um (ten M5 tracks) inside each side
# edge of every SRAM, and M2 and M3 over 0.05 um outside it (the first M3
# track). The pins are reached on M4 from outside (from x = 73.300 on
# bank 2's wide SRAM in run S31), which neither band touches, and the rows
# keep 1 um from the SRAMs. The bands are made once; later rounds find
# them in the database.
set sram_dbu [$block getDbUnitsPerMicron]
set sram_inside [expr {round(0.48 * $sram_dbu)}]
set sram_outside [expr {round(0.05 * $sram_dbu)}]
set sram_bands {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  foreach {x0 x1} [list [$box xMin] [expr {[$box xMin] + $sram_inside}] \
                        [expr {[$box xMax] - $sram_inside}] [$box xMax]] {
    lappend sram_bands [list M5 $x0 $y0 $x1 $y1]
  }
  foreach {x0 x1} [list [expr {[$box xMin] - $sram_outside}] [$box xMin] \
                        [$box xMax] [expr {[$box xMax] + $sram_outside}]] {
    lappend sram_bands [list M2 $x0 $y0 $x1 $y1] [list M3 $x0 $y0 $x1 $y1]
  }
}
if {[llength $sram_bands] == 0} {
  error "eco_routing: no SRAM found"
}
set sram_made 0
set sram_found 0
foreach band $sram_bands {
  lassign $band layer x0 y0 x1 y1
  set exists 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] == $x0 && [$box yMin] == $y0
        && [$box xMax] == $x1 && [$box yMax] == $y1} {
      set exists 1
      break
    }
  }
  if {$exists} {
    incr sram_found
  } else {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    incr sram_made
  }
}
puts "eco: SRAM edge bands: $sram_made made, $sram_found already in the database"

# Whether a net's wire has a segment or via on a band's layer inside it.
# A via counts on both its layers (VIAnm joins Mn and Mm).
proc sram_wire_in_bands {wire bands} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
        || $op == $::odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      set from [expr {$last eq "" ? $point : $last}]
      foreach band $bands {
        lassign $band blayer x0 y0 x1 y1
        if {$blayer ne $layer} {
          continue
        }
        lassign $from ax ay
        lassign $point bx by
        if {max($ax, $bx) >= $x0 && min($ax, $bx) <= $x1 && max($ay, $by) >= $y0 && min($ay, $by) <= $y1} {
          return 1
        }
      }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      if {$last ne ""} {
        set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [[$decoder getTechVia] getName] : [[$decoder getVia] getName]}]
        lassign $last px py
        foreach band $bands {
          lassign $band blayer x0 y0 x1 y1
          set n [string index $blayer 1]
          if {![regexp "^VIA(${n}\[0-9\]|\[0-9\]${n})" $via]} {
            continue
          }
          if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
            return 1
          }
        }
      }
      set layer [[$decoder getLayer] getName]
    }
  }
}

# Nets with wires in the bands, and the nets that the last detailed route
# left with markers (the route stage's report for the first round, the
# round before's for the others), lose their wires and are laid again.
set sram_report $::env(REPORTS_DIR)/[expr {[env_var_exists_and_non_empty ECO_INPUT_DB]
  && $::env(ECO_INPUT_DB) eq "5_5_eco_input.odb" ? "5_4_eco_drc.rpt" : "5_route_drc.rpt"}]
if {![file exists $sram_report]} {
  error "eco_routing: no router report $sram_report"
}
set handle [open $sram_report]
set marked [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
  dict set marked $name 1
}
close $handle
set sram_cleared 0
set marked_cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[dict exists $marked [$net getName]]} {
    incr marked_cleared [eco_clear $net]
  } elseif {[sram_wire_in_bands [$net getWire] $sram_bands]} {
    incr sram_cleared [eco_clear $net]
  }
}
puts "eco: [dict size $marked] nets named in [file tail $sram_report], $marked_cleared cleared;\
  $sram_cleared more nets cleared from the SRAM edge bands"
