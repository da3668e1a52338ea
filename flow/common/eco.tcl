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

# Extraction and the figures printed after each step
source $::env(PROJECT_ROOT)/flow/common/eco_lib.tcl

eco_extract $::env(RESULTS_DIR)/5_4_eco_before.spef
eco_summary "routed"

# Cells that were there before stay where they are; only new and resized
# cells are legalized. The cells are found again by name after the repair,
# which may remove buffers.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
}


# ==========================================================================
# Repair
# ==========================================================================

remove_fillers
repair_design -verbose
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 5 -verbose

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
puts "eco: [eco_mend_hold 5 60 BUFx2_ASAP7_75t_R 4] hold buffers by pin"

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
puts "eco: [dict size $changed] nets on new, moved or resized cells"

# Every signal and clock net loses its wires and keeps its global route.
# With only the changed nets cleared (slice run S10), the router took the
# kept wires into its first round and ended that round at 1.35 million
# markers with 80% of the slice done; from the guides alone it lays the
# whole block as the route stage does.
# Only wiring of status FIXED stays: the top's drawn H-tree (7 nets). Its
# tap nets and the slice links are do-not-touch too but routed by the
# router; kept as they were, the tap nets left the router unable to reach
# their pins (DRT-0255 on clk_tap_4, top run T14's first try).
proc eco_wire_fixed {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
        || $op == $::odb::dbWireDecoder_SHORT} {
      if {[$decoder getWireType] eq "FIXED"} {
        return 1
      }
    }
  }
}

set cleared 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[eco_wire_fixed [$net getWire]]} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "eco: $kept nets of fixed wiring kept"
puts "eco: $cleared nets cleared for detailed routing"

# A whole global route with the level's own capacity and layers: split
# leaves and new cells have no route of their own, and an incremental
# route only takes up the nets changed inside its window.
if {[env_var_exists_and_non_empty ECO_ROUTING_TCL]} {
  source $::env(ECO_ROUTING_TCL)
}
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
} else {
  global_route -congestion_iterations 30 -verbose
}

# ==========================================================================
# Routing of the changed nets
# ==========================================================================

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
# Fill, extraction and the final figures follow in eco_fill.tcl, in a
# session of its own: here, with the repair's timing graph and parasitics
# loaded, placing the slice's 45,000 fill cells ran for over 25 minutes
# (slice run S13, first try), where the flow's own fill step takes 13 s.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
