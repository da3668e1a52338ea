# ==========================================================================
# eco.tcl  Timing and electrical repair on the routed database
# ==========================================================================

# Serves both levels. ECO_ROUTING_TCL, where set, is sourced before the
# global route with the level's own layers and capacity. Wiring of status
# FIXED (the top's drawn H-tree) is kept.

source $::env(SCRIPTS_DIR)/load.tcl
# The routed database, or the one in which eco_leaves.tcl split the slow
# clock leaves
if {[env_var_exists_and_non_empty ECO_INPUT_DB]} {
  load_design $::env(ECO_INPUT_DB) 5_route.sdc
} else {
  load_design 5_3_fillcell.odb 5_route.sdc
}
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# Parasitics are written by net name, so no net may share a cell's name.
source $::env(PROJECT_ROOT)/flow/common/unique_net_names.tcl

# Parasitics of the routed wires, extracted in a session of their own
# (eco_parasitics.tcl), and the figures printed after each step
# Nets that the repair creates or changes have no extracted parasitics; with
# no estimate set, the repair took them as wire-load models, about free
# (EST-0027), and a buffer it put halfway along a 184 um net at the top
# left a 40.9 fF net that read -157.4 ps once routed (top run T14, third
# ECO try). So placement estimates are set first, for the nets that the
# repair touches, and the extracted parasitics are read over them.
source $::env(PROJECT_ROOT)/flow/common/eco_lib.tcl
# Fillers go before the estimate. A database filled by eco_fill.tcl has its
# fillers tied to the supplies (global_connect), and removing them after the
# estimate left nets marked as changed outside the repair: the second ECO
# round of slice run S25 stopped at the next repair_design with EST-0104
# (inconsistent parasitics state). The router's own fill has no such pins.
remove_fillers
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
# Budgets that the level's sign-off takes and its flow does not
# (ECO_EXTRA_SDC, a list of files sourced in order: the slice's
# constraints/frw_slice_budgets.sdc, and for both levels the minimum input
# delays from sign-off's FF reference, flow/common/eco_fast_hold.tcl)
if {[env_var_exists_and_non_empty ECO_EXTRA_SDC]} {
  foreach extra $::env(ECO_EXTRA_SDC) {
    source $extra
  }
}
eco_summary "routed"

# Global routes of the database, kept for every net whose pins they still
# cover (see "Global routes" below).
proc eco_guides_saved {block} {
  set saved [dict create]
  foreach net [$block getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend guides [list [[$guide getLayer] getName] \
        [expr {$via eq "NULL" ? [[$guide getLayer] getName] : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides] > 0} {
      dict set saved [$net getName] $guides
    }
  }
  return $saved
}
set saved_guides [eco_guides_saved $block]
puts "eco: global routes of [dict size $saved_guides] nets saved"

# Cells that were there before stay where they are; only new and resized
# cells are legalized. The cells are found again by name after the repair,
# which may remove buffers.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
}

# The pins of every net, so that a net whose pins the repair changed
# without touching a cell that stays (a buffer removed between two that
# stay, or pins swapped) is found too. In top runs T20 and its trial with
# the H-tree repeaters, repair_timing removed a buffer of a chain, the net
# before it took the next buffer's input 44 um away, and, its cells being
# unchanged, kept its wires: the router stopped on the open net (DRT-0206).
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [eco_net_pins $net]
  }
}


# ==========================================================================
# Repair
# ==========================================================================

# The hold margin is the level's own (ECO_HOLD_MARGIN_PS): a slice's hold
# read 4 to 9 ps worse in the flat run than alone (flat run of runs T18
# and S20: -13.8 ps at FF on core4_data[14] into the ingress skid, where
# the slice alone read -4.8 ps), and the wires of the ECO's own hold
# buffers take a few ps more once routed.
foreach {name value} {ECO_HOLD_MARGIN_PS 5} {
  if {![env_var_exists_and_non_empty $name]} {
    set ::env($name) $value
  }
}
set hold_margin $::env(ECO_HOLD_MARGIN_PS)

# The setup repair's last phase can end worse than it began, and its
# result stands: on the top with the H-tree repeaters (trial of commit
# 7f4593f on run S20's views), its last-gasp moves took the worst setup
# from -14.1 to -83.6 ps at SS on u_config.cfg_height[96]. A level that
# sets ECO_SKIP_LAST_GASP leaves that phase out.
# Pin swaps are left out. In slice run S30's third round, a pin swap of
# the setup repair stopped OpenROAD on a segmentation fault
# (rsz::SwapPinsMove::swapPins in dbITerm::disconnect), and in run S28's
# second round the one pin swap on the worst path was estimated to take
# it from -18.0 to +4.6 ps, where sign-off read -10.2 ps on the same
# endpoint once routed: a swap changes the nets at both inputs, which are
# then timed on the placement estimate.
set setup_args {-setup -setup_margin 5 -skip_pin_swap -verbose}
if {[env_var_exists_and_non_empty ECO_SKIP_LAST_GASP] && $::env(ECO_SKIP_LAST_GASP)} {
  lappend setup_args -skip_last_gasp
}

# A level may repair slew and capacitance with a margin (ECO_SLEW_MARGIN,
# percent of the limit): a net that the last round lays again is timed on
# the placement estimate, and slice run S31 was left with one load pin at
# 0.3209 ns against the 0.320 ns limit after its third round.
foreach {name value} {ECO_SLEW_MARGIN 0} {
  if {![env_var_exists_and_non_empty $name]} {
    set ::env($name) $value
  }
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
eco_split_slow_nets BUFx4f_ASAP7_75t_R design
repair_timing {*}$setup_args
repair_timing -hold -hold_margin $hold_margin -verbose

# repair_timing -hold leaves endpoints it cannot mend (RSZ-0064; in slice
# run S10 a scan input held the worst slack at -33.7 ps for 500 rounds).
# Each one left gets a buffer ahead of its pin, up to four rounds, where
# its setup slack has room for one more stage. Pins are read by their own
# slack: listing path ends with find_timing_paths after the repair stopped
# OpenSTA on a stale edge index (slice run S13).
proc eco_hold_pins {} {
  set pins [all_registers -data_pins]
  # SRAMs in the slice, slices at the top: their input pins are timed
  # against the clock by their Liberty models
  foreach cell [concat [get_cells -quiet -filter "ref_name =~ fakeram*"] \
                       [get_cells -quiet -filter "ref_name == frw_slice"]] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      lappend pins $pin
    }
  }
  return $pins
}

proc eco_mend_hold {margin setup_room cell rounds} {
  set inserted 0
  set unit [expr {1e-12 / [sta::unit_scale time]}]
  set candidates [eco_hold_pins]
  for {set round 0} {$round < $rounds} {incr round} {
    set names {}
    set count 0
    foreach pin $candidates {
      if {[get_property $pin slack_min] >= $margin * $unit} {
        continue
      }
      incr count
      if {[get_property $pin slack_max] < $setup_room * $unit} {
        continue
      }
      lappend names [get_full_name $pin]
    }
    set done 0
    foreach name $names {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -buffer_name eco_hold_${round}_$inserted -net_name eco_hold_${round}_${inserted}_net
      incr inserted
      incr done
    }
    puts "eco: hold round $round, $count pins under $margin ps, $done buffers"
    if {$done == 0} {
      break
    }
  }
  return $inserted
}
puts "eco: [eco_mend_hold $hold_margin 60 BUFx2_ASAP7_75t_R 4] hold buffers by pin"

# Nets that the timing repair left over the slew limit, such as a hold
# buffer's input at the far end of a long wire, are split as above.
eco_split_slow_nets BUFx4f_ASAP7_75t_R timing
eco_summary "repaired, changed nets estimated"

# A resized cell keeps its origin and may now overlap its neighbour (slice
# run S13's first routed try: an AND2x4 grown into the flop beside it), so
# only cells of the same master and place are held.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location status
  if {$status eq "PLACED" && $master eq [[$inst getMaster] getName]
      && $location eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets on new, moved or resized cells, counted for the log.
set changed [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before [$inst getName]] && [lrange [dict get $before [$inst getName]] 0 1] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
set reconnected 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  if {![dict exists $pins_before [$net getName]]
      || [dict get $pins_before [$net getName]] ne [eco_net_pins $net]} {
    dict set changed [$net getName] $net
    incr reconnected
  }
}
puts "eco: [dict size $changed] nets on new, moved or resized cells or with other pins ($reconnected)"

# Wires to lay again
# --------------------------------------------------------------------------
# Only the changed nets and their neighbours lose their wires; every other
# net keeps its wires as routed. The detailed router, given a block whose
# other nets keep their wires, routes the cleared ones among them. Laying
# every net again from the same global routes, as slice run S14 did,
# moved wires that the repair had timed: slice setup at SS went from the
# repair's +5.8 ps on the old wires to -113.4 ps, through a clock gate
# enable net laid again at 63.8 fF.
#
# A pin of a cleared net can find every access point taken by the kept
# wires of the cells around it, and the router then stops (DRT-1231, seen
# on the scan enable pin of a gather sample in a trial on slice run S8).
# So the signal nets of the cells next to each new, moved or resized cell
# (within ECO_NEIGHBOUR_UM) lose their wires too; clock nets keep theirs
# unless their own pins changed, since their wires set the tree's timing.
# Wiring of status FIXED (the top's drawn H-tree) is always kept.

# Instances binned by location, for the neighbour search
set bin [expr {int(2.0 * [$block getDbUnitsPerMicron])}]
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend bins "$bx $by" $inst
    }
  }
}

foreach {name value} {ECO_NEIGHBOUR_UM 1.0} {
  if {![env_var_exists_and_non_empty $name]} {
    set ::env($name) $value
  }
}
set reach [expr {int($::env(ECO_NEIGHBOUR_UM) * [$block getDbUnitsPerMicron])}]
set neighbours [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before [$inst getName]] && [lrange [dict get $before [$inst getName]] 0 1] eq $now} {
    continue
  }
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins "$bx $by"]} {
        continue
      }
      foreach other [dict get $bins "$bx $by"] {
        if {[[$other getMaster] getType] eq "BLOCK" || [string match fakeram* [[$other getMaster] getName]]} {
          continue
        }
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set neighbours [$net getName] $net
          }
        }
      }
    }
  }
}

set cleared 0
dict for {name net} $changed {
  incr cleared [eco_clear $net]
}
puts "eco: $cleared changed nets cleared for detailed routing"
set cleared_neighbours 0
dict for {name net} $neighbours {
  if {![dict exists $changed $name]} {
    incr cleared_neighbours [eco_clear $net]
  }
}
puts "eco: $cleared_neighbours nets of neighbouring cells cleared for detailed routing"

# A global route with the level's own capacity and layers, for the nets
# that lost their wires: with the other nets' wires in place it routed
# only those (11,257 of 34,132 nets in slice run S15), and an incremental
# route only takes up the nets changed inside its window.
if {[env_var_exists_and_non_empty ECO_ROUTING_TCL]} {
  source $::env(ECO_ROUTING_TCL)
}
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
} else {
  global_route -congestion_iterations 30 -verbose
}

# Global routes
# --------------------------------------------------------------------------
# The new global route gives every net a route, but only new nets and nets
# whose pins left their old route need one. Every other net gets its old
# route back, so that the detailed router lays it where it lay before: in
# slice run S13 the new routes of all nets moved the wires of the clock
# leaves and data nets, and setup at SS went from -55.0 to -115.0 ps,
# where the repair had reached +5.8 ps on the old wires. A net keeps its
# old route where each of its pins (by the pin's bounding box) meets one
# of the old route's boxes; a net that lost pins keeps the boxes that led
# to them.
proc eco_box_covered {guides box} {
  set bxl [$box xMin]
  set byl [$box yMin]
  set bxh [$box xMax]
  set byh [$box yMax]
  foreach guide $guides {
    lassign $guide layer via xl yl xh yh
    if {$bxl <= $xh && $bxh >= $xl && $byl <= $yh && $byh >= $yl} {
      return 1
    }
  }
  return 0
}

proc eco_guides_restored {block saved} {
  set tech [[ord::get_db] getTech]
  set restored 0
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $saved $name]} {
      incr rerouted
      continue
    }
    set guides [dict get $saved $name]
    set covered 1
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      if {![eco_box_covered $guides [$term getBBox]]} {
        set covered 0
        break
      }
    }
    if {!$covered} {
      incr rerouted
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
      lassign $guide layer via xl yl xh yh congested jumper term
      set new [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
        [odb::new_Rect $xl $yl $xh $yh] $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $term
    }
    incr restored
  }
  puts "eco: $restored nets keep their old global route, $rerouted take the new one"
}
eco_guides_restored $block $saved_guides

# The database goes to detailed routing in a session of its own
# (eco_route.tcl), which can be started again from it.
file delete -force $::env(REPORTS_DIR)/5_4_eco_no_access.txt
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
