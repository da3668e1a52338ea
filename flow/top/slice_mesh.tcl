# ==========================================================================
# slice_mesh.tcl  Extra M8 pairs and via stacks over the slices
# ==========================================================================

# Sourced as the flow's POST_PDN_TCL. The mesh's M8 pairs stand 10.8 um
# apart, which leaves each slice M5 strap a via stack every 10.8 um. Over
# the slices a second set of pairs halves that to the slice's 5.4 um strap
# pitch. pdngen cannot lay them: a macro grid with M8 stripes claims the
# slice's halo on M8 and cuts the mesh's pair in the north band. They are
# drawn here instead, with copies of the vias that pdngen placed where its
# own pairs cross the same straps.

source $::env(TOP_PLAN_DIR)/pdn_plan.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set m8    [$tech findLayer M8]

proc mesh_dbu {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

set slices {}
foreach inst [$block getInsts] {
  if {[string match u_slice_* [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
    lappend slices $inst
  }
}

# --------------------------------------------------------------------------
# Via stacks that pdngen placed on one slice, per net
# --------------------------------------------------------------------------

# A stack from a slice's M5 strap to an M8 strap is three vias at the
# crossing's centre. One such stack, and one M8 to M9 via, serve as
# patterns for every new crossing of the same net.
proc mesh_patterns {net box} {
  set stacks [dict create]
  set upper ""
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] || [$shape getBlockVia] eq "NULL"} {
        continue
      }
      set via [$shape getBlockVia]
      lassign [$shape getViaXY] x y
      set bottom [[$via getBottomLayer] getName]
      if {$bottom eq "M8"} {
        set upper $via
      } elseif {$bottom in {M5 M6 M7} && $x > [$box xMin] && $x < [$box xMax]
                && $y > [$box yMin] && $y < [$box yMax]} {
        dict lappend stacks "$x $y" $via
      }
    }
  }
  dict for {point vias} $stacks {
    if {[llength $vias] == 3 && $upper ne ""} {
      return [list $vias $upper]
    }
  }
  utl::error FLW 720 "slice_mesh: no M5 to M8 stack on [$net getName] over a slice"
}

# Where two vias of a stack enclose it on the same layer with different
# boxes (on M6, 0.046 x 0.288 um under V5 and 0.054 x 0.266 um over it),
# their union is a cross, whose inner corners break the rule that M6 may
# not bend (M6.AUX.3, 2,908 markers in run T12). pdngen covers its own
# stacks with one rectangle over both boxes; so does this script, relative
# to the crossing.
proc mesh_patches {stack} {
  set boxes [dict create]
  foreach via $stack {
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      dict lappend boxes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set patches {}
  dict for {name list} $boxes {
    if {[llength $list] < 2} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap b $list {lindex $b 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap b $list {lindex $b 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap b $list {lindex $b 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap b $list {lindex $b 3}]]
    lappend patches [list [[ord::get_db_tech] findLayer $name] $x0 $y0 $x1 $y1]
  }
  return $patches
}

# --------------------------------------------------------------------------
# Pairs, stacks and M9 vias
# --------------------------------------------------------------------------

set core [$block getCoreArea]
set half_width [expr {[mesh_dbu $mesh_width] / 2}]
set step [mesh_dbu [expr {$mesh_width + $mesh_spacing}]]
set margin [mesh_dbu 0.5]
set pair_count 0
set stack_count 0

foreach net_name {VDD VSS} shift [list 0 $step] {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  lassign [mesh_patterns $net [[lindex $slices 0] getBBox]] stack upper
  set patches [mesh_patches $stack]

  # M9 straps of the net, which the new straps meet
  set m9_straps {}
  foreach any [$net getSWires] {
    foreach shape [$any getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        lappend m9_straps [list [$shape xMin] [$shape xMax]]
      }
    }
  }

  foreach inst $slices {
    set box [$inst getBBox]

    # Slice M5 straps of this net, by centre and vertical extent. The
    # abstract gives each strap as abutting pieces (flow/slice/abstract.tcl),
    # which are joined again here.
    set pieces {}
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq "M5"} {
          lappend pieces [list [expr {[$box xMin] + ([$geometry xMin] + [$geometry xMax]) / 2}] \
            [expr {[$box yMin] + [$geometry yMin]}] [expr {[$box yMin] + [$geometry yMax]}]]
        }
      }
    }
    set straps {}
    foreach piece [lsort -integer -index 0 [lsort -integer -index 1 $pieces]] {
      lassign $piece x bottom top
      set last [lindex $straps end]
      if {[llength $last] && [lindex $last 0] == $x && [lindex $last 2] >= $bottom} {
        lset straps end 2 [expr {max([lindex $last 2], $top)}]
      } else {
        lappend straps $piece
      }
    }

    # Pair centres halfway between the mesh's own, fully over the slice
    set first [expr {[$core yMin] + [mesh_dbu $m8_offset] + [mesh_dbu $m8_pitch] / 2 + $shift}]
    for {set y $first} {$y + $half_width + $margin <= [$box yMax]} {incr y [mesh_dbu $m8_pitch]} {
      if {$y - $half_width - $margin < [$box yMin]} {
        continue
      }
      odb::dbSBox_create $swire $m8 [expr {[$box xMin] + $margin}] [expr {$y - $half_width}] \
        [expr {[$box xMax] - $margin}] [expr {$y + $half_width}] STRIPE
      incr pair_count
      # A stack lands only where the strap runs under the whole M8 strap,
      # since its M5 pad would otherwise reach the slice's obstruction.
      foreach strap $straps {
        lassign $strap x bottom top
        if {$bottom > $y - $half_width || $top < $y + $half_width} {
          continue
        }
        foreach via $stack {
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
        foreach patch $patches {
          lassign $patch layer x0 y0 x1 y1
          odb::dbSBox_create $swire $layer [expr {$x + $x0}] [expr {$y + $y0}] \
            [expr {$x + $x1}] [expr {$y + $y1}] STRIPE
        }
        incr stack_count
      }
      foreach strap $m9_straps {
        lassign $strap left right
        set x [expr {($left + $right) / 2}]
        if {$x - $half_width > [$box xMin] + $margin && $x + $half_width < [$box xMax] - $margin} {
          odb::dbSBox_create $swire $upper $x $y STRIPE
        }
      }
    }
  }
}
puts "slice_mesh: $pair_count M8 straps and $stack_count via stacks over [llength $slices] slices"
