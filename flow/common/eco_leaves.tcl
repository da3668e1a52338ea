# ==========================================================================
# eco_leaves.tcl  Slow clock leaves split ahead of the ECO stage
# ==========================================================================

# Its own session: in the ECO's session, splitting leaves on the routed
# database and then timing the hold repair stopped OpenSTA on an edge index
# (slice run S13, first try). The split database is written as
# 5_3_leaves.odb, which eco.tcl then loads (ECO_INPUT_DB). The split leaves
# lose their wires here.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics from eco_parasitics.tcl: a database written after extraction
# is not routed cleanly again (see there).
source $::env(PROJECT_ROOT)/flow/common/unique_net_names.tcl
if {$::env(ECO_CLOCK_SLEW_PS) > 0} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
  }
}

# Clock leaves with slow edges
# --------------------------------------------------------------------------

# Sign-off holds every register clock pin to 60 ps of slew at TT. The 201
# pins over it in slice run S8 stood on leaf nets of 11 to 24 registers
# whose routed wire (20 to 28 um boxes, over 4 kohm) set the edge at the
# far pins, and each of those pins read at least 79 ps at SS. Where a
# leaf's slowest register clock pin reads over ECO_CLOCK_SLEW_PS at SS,
# its driver is copied and the half of its registers away from the driver
# moves to the copy, placed at that half's centre. The copy shares every
# input net of the driver (clock, enable, test enable), so a gate copy
# keeps its gating.
proc eco_split_slow_leaves {limit_ps} {
  set block [ord::get_db_block]
  set unit [expr {1e-12 / [sta::unit_scale time]}]
  set slow [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit_ps * $unit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict set slow [[$iterm getNet] getName] [$iterm getNet]
  }
  set count 0
  dict for {name net} $slow {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    set driver [$output getInst]
    set items {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend items [list $iterm $x $y]
      }
    }
    if {[llength $items] < 2} {
      continue
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    # The half whose centre lies farther from the driver moves
    lassign [$driver getLocation] dx dy
    set far ""
    set far_distance -1
    foreach group $halves {
      set cx [expr {int(round([::tcl::mathop::+ 0 {*}[lmap i $group {lindex $i 1}]] / double([llength $group])))}]
      set cy [expr {int(round([::tcl::mathop::+ 0 {*}[lmap i $group {lindex $i 2}]] / double([llength $group])))}]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far [list $group $cx $cy]
      }
    }
    lassign $far group cx cy
    set master [$driver getMaster]
    set copy [odb::dbInst_create $block $master "[$driver getName]_split"]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block "${name}_split"]
    $copy_net setSigType CLOCK
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $copy_net
      }
    }
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$cx - [$master getWidth] / 2}] $cy
    $copy setPlacementStatus PLACED
    # The input nets that the copy joins lose their wires too: kept, they
    # missed the copy's pins, and slice run S28's six split gates had their
    # clock inputs open at sign-off (lvs opens on the clkpad_ nets).
    set wired [list $net]
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend wired [$iterm getNet]
      }
    }
    foreach wired_net $wired {
      if {![$wired_net isSpecial] && [$wired_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$wired_net getWire]
      }
    }
    incr count
  }
  puts "eco: [dict size $slow] clock leaves with a register clock pin over $limit_ps ps at SS, $count split"
}

# The copies are legalized here, with every other cell held, so that the
# ECO stage finds them placed like the rest. Fill comes back there.
remove_fillers
set existing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend existing $inst
  }
}
# A limit of 0 splits no leaf: split leaves routed to 201 ps of clock slew
# at SS in slice run S14, worse than the leaves they came from.
if {$::env(ECO_CLOCK_SLEW_PS) > 0} {
  eco_split_slow_leaves $::env(ECO_CLOCK_SLEW_PS)
}
foreach inst $existing {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $existing {
  $inst setPlacementStatus PLACED
}
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_leaves.odb
