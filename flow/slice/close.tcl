# ==========================================================================
# close.tcl  Closing repairs of the slice on the ECO stage's routed result
# ==========================================================================

# Two steps (CLOSE_STEP), each a session of its own, make three repairs
# that the ECO stage's rounds leave, each by rule rather than by
# repair_timing, whose moves stopped OpenROAD in a fourth round on run
# S37's result (UnbufferMove, and with -skip_buffer_removal
# VTSwapSpeedMove in GlobalRouter::addDirtyNet).
#
# Step route, on the ECO stage's result (ECO_INPUT_DB, a copy of its
# 5_route.odb) with its extraction (ECO_SPEF):
# 1. Long nets on setup paths. A net of a path that misses setup at SS,
#    whose wire takes over CLOSE_WIRE_PS from its driver to the path's
#    load pin, gets a repeater halfway between its driver and its loads.
#    In run S37 the rst_n budget paths crossed one routed net of 124 um
#    (wire7843 to place5771: 85.3 ps and 256.7 ps of slew at SS).
# 2. Router markers. The nets that the last round's detailed route left
#    with markers (its report, saved beside ECO_INPUT_DB as *_drc.rpt) are
#    laid again with a new global route. Run S37's eight shorts lay on one
#    net whose global route ran down the M5 column across the east edge of
#    bank 2's narrow SRAM, where the SRAM blocks M4, and whose M5 wire came
#    down to M4 inside the outline. That global route therefore takes no M5
#    within CLOSE_EDGE_UM of an SRAM's side edges.
# The new cells alone are legalized; the nets on them, on their neighbours
# (within 1 um) and the marked nets lose their wires, and every other net
# keeps its wires and its old global route. Detailed routing, fill and
# extraction follow in the ECO stage's own sessions (eco_route.tcl,
# eco_fill.tcl), so this step writes 5_4_eco_grt.odb.
#
# Step swap, on that routed and extracted result (5_route.odb, ECO_SPEF):
# 3. Threshold voltage. The slowest stage of the worst path under
#    CLOSE_SETUP_PS at SS takes the SLVT cell of its footprint, whose
#    layout and pins are the same, so no wire changes; a cell whose hold
#    at FF through it falls under CLOSE_HOLD_PS keeps its cell. This is
#    repeated path by path. Timing in this session is read on the extracted
#    wires, with placement estimates for the swapped cells' nets; the
#    figures that count are close_report.tcl's, in a new session.

source $::env(SCRIPTS_DIR)/load.tcl
if {![env_var_exists_and_non_empty CLOSE_STEP] || $::env(CLOSE_STEP) ni {route swap}} {
  error "close: CLOSE_STEP must be route or swap"
}
set step $::env(CLOSE_STEP)
load_design [expr {$step eq "route" ? $::env(ECO_INPUT_DB) : "5_route.odb"}] 5_route.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_ROOT)/flow/common/unique_net_names.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_lib.tcl

foreach {name value} {CLOSE_WIRE_PS 40 CLOSE_SETUP_PS 15 CLOSE_HOLD_PS 5 CLOSE_EDGE_UM 1.2
                      CLOSE_REPEATER BUFx6f_ASAP7_75t_SL CLOSE_SWAPS 120} {
  if {![env_var_exists_and_non_empty $name]} {
    set ::env($name) $value
  }
}
set unit [expr {1e-12 / [sta::unit_scale time]}]
set setup_target [expr {$::env(CLOSE_SETUP_PS) * $unit}]
set hold_target [expr {$::env(CLOSE_HOLD_PS) * $unit}]

# As in eco.tcl: fillers out first where cells move, placement estimates
# for the nets that change, the extracted parasitics over them, then the
# sign-off budgets.
if {$step eq "route"} {
  remove_fillers
}
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
foreach extra $::env(ECO_EXTRA_SDC) {
  source $extra
}
eco_summary "closing, step $step"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Worst paths at SS under a slack, one an endpoint
proc close_paths {slack count} {
  return [find_timing_paths -path_delay max -corner ss -group_path_count $count \
            -endpoint_path_count 1 -slack_max $slack]
}

if {$step eq "route"} {
  # 1. Repeaters on long nets (step route)
  # --------------------------------------------------------------------------
  set long [dict create]
  foreach path [close_paths 0 500] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$previous ne "" && [get_property $pin direction] eq "input"
          && [get_property $previous direction] eq "output"} {
        set wire [expr {([get_property $point arrival] - $previous_arrival) / $unit}]
        set net [get_nets -of_objects $pin]
        if {$wire > $::env(CLOSE_WIRE_PS) && ![get_property $previous is_port]
            && ![dict exists $long [get_full_name $net]]} {
          dict set long [get_full_name $net] [list $previous $wire]
        }
      }
      set previous $pin
      set previous_arrival [get_property $point arrival]
    }
  }
  set repeaters 0
  dict for {name entry} $long {
    lassign $entry driver wire
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found dx dy
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set mx [expr {($dx + $cx) / 2.0 / $dbu}]
    set my [expr {($dy + $cy) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::env(CLOSE_REPEATER) -load_pins $loads -location [list $mx $my] \
      -buffer_name close_repeater_$repeaters -net_name close_repeater_${repeaters}_net
    puts [format "close: net %s (%.1f ps of wire from %s, %d loads): repeater at (%.1f, %.1f)" \
            $name $wire [get_full_name $driver] [llength $loads] $mx $my]
    incr repeaters
  }
  puts "close: $repeaters repeaters on nets over $::env(CLOSE_WIRE_PS) ps of wire"
  eco_summary "repeaters, their nets estimated"

  # Legalize the new cells alone
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # 2. Nets to lay again (step route)
  # --------------------------------------------------------------------------
  # Global routes of the nets that keep their wires, put back after the new
  # route (as in eco.tcl)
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
    dict set saved [$net getName] $guides
  }

  set clear [dict create]
  # Nets of new and moved cells and of their neighbours within 1 um
  set reach [expr {int(1.0 * $dbu)}]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      lappend moved $inst
    }
  }
  foreach inst $moved {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if {[$obox xMax] < [$box xMin] - $reach || [$obox xMin] > [$box xMax] + $reach
          || [$obox yMax] < [$box yMin] - $reach || [$obox yMin] > [$box yMax] + $reach} {
        continue
      }
      if {[[$other getMaster] getType] eq "BLOCK" || [string match fakeram* [[$other getMaster] getName]]} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ($other eq $inst || [$net getSigType] ne "CLOCK")} {
          dict set clear [$net getName] $net
        }
      }
    }
  }
  puts "close: [llength $moved] new or moved cells, [dict size $clear] nets on them and around them"

  # Nets that the last detailed route left with markers
  set report $::env(RESULTS_DIR)/[file rootname $::env(ECO_INPUT_DB)]_drc.rpt
  if {![file exists $report]} {
    error "close: no router report $report"
  }
  set handle [open $report]
  set marked 0
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $clear $name]} {
      dict set clear $name $net
      incr marked
    }
  }
  close $handle
  puts "close: $marked more nets named in [file tail $report]"

  set cleared 0
  dict for {name net} $clear {
    incr cleared [eco_clear $net]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  puts "close: $cleared nets cleared for detailed routing"

  # The route stage's capacity and layers (as eco_routing.tcl), and no M5
  # near an SRAM's side edges
  set_global_routing_layer_adjustment M2-M5 0.20
  set_routing_layers -signal M2-M5 -clock M4-M5
  set edge [expr {int($::env(CLOSE_EDGE_UM) * $dbu)}]
  set regions 0
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
      set_global_routing_region_adjustment \
        [list [expr {double($x - $edge) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
              [expr {double($x + $edge) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \
        -layer M5 -adjustment 1.0
      incr regions
    }
  }
  puts "close: M5 closed over $regions SRAM side edges"
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)

  set tech [ord::get_db_tech]
  set restored 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $clear $name] || ![dict exists $saved $name]} {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide [dict get $saved $name] {
      lassign $guide layer via xl yl xh yh congested jumper term
      set new [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
        [odb::new_Rect $xl $yl $xh $yh] $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $term
    }
    incr restored
  }
  puts "close: $restored nets keep their old global route"

  file delete -force $::env(REPORTS_DIR)/5_4_eco_no_access.txt
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
}

if {$step eq "swap"} {
  # 3. SLVT on the paths left (step swap)
  # --------------------------------------------------------------------------
  proc close_slvt {cell} {
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]} {
      return ""
    }
    set cell [get_lib_cells -quiet */${base}SL]
    if {[llength $cell] == 0} {
      return ""
    }
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern ${base}SL]} {
        return ""
      }
    }
    return [lindex $cell 0]
  }

  # Hold slack at FF through a cell's outputs
  proc close_hold {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      foreach path [find_timing_paths -path_delay min -corner ff -through $pin -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
    return $worst
  }

  set tried [dict create]
  set swaps 0
  set refused 0
  while {$swaps < $::env(CLOSE_SWAPS)} {
    # The worst path with a cell left to try gives its slowest such stage
    set best ""
    foreach path [close_paths $setup_target 200] {
      set best_delay 0
      set previous_arrival ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous_arrival ne "" && [get_property $pin direction] eq "output"
            && ![get_property $pin is_port]} {
          set cell [get_cells -of_objects $pin]
          set delay [expr {$arrival - $previous_arrival}]
          if {![dict exists $tried [get_full_name $cell]] && [close_slvt $cell] ne ""
              && $delay > $best_delay} {
            set best $cell
            set best_delay $delay
          }
        }
        set previous_arrival $arrival
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      break
    }
    set name [get_full_name $best]
    dict set tried $name 1
    set old [get_property $best ref_name]
    replace_cell $best [close_slvt $best]
    set hold [close_hold $best]
    if {$hold < $hold_target} {
      replace_cell $best [lindex [get_lib_cells */$old] 0]
      incr refused
      puts [format "close: %s kept as %s (hold at FF %.1f ps as SLVT)" $name $old [expr {$hold / $unit}]]
      continue
    }
    incr swaps
    puts [format "close: %s %s to SLVT, setup at SS %.1f ps" $name $old \
            [expr {[sta::worst_slack -max -corner ss] / $unit}]]
  }
  puts "close: $swaps cells to SLVT, $refused kept for hold"
  eco_summary "SLVT swaps, their nets estimated"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb

}
