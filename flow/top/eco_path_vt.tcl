# ==========================================================================
# eco_path_vt.tcl  Cells of the slow setup paths swapped to SLVT
# ==========================================================================

# Each cell takes the SLVT cell of its size and function, whose footprint
# and pins are the same, so no wire changes and the database is not routed
# again. Timing read after replace_cell in the session that swaps is not
# used (flow/common/eco_flop_vt.tcl): the check step reads the written
# database in a new session.

source $::env(SCRIPTS_DIR)/load.tcl
foreach {name value} {ECO_PATH_VT_MARGIN_PS 0 ECO_PATH_VT_INPUT 5_5_path_vt_input.odb
                      ECO_PATH_VT_OUTPUT 5_5_path_vt.odb ECO_SPEF 5_5_path_vt.spef
                      ECO_PATH_VT_STEP swap ECO_HOLD_MARGIN_PS 5
                      ECO_PATH_VT_HOLD_GUARD_PS 15} {
  if {![env_var_exists_and_non_empty $name]} {
    set ::env($name) $value
  }
}
set step $::env(ECO_PATH_VT_STEP)
if {$step ni {swap check}} {
  error "eco_path_vt: ECO_PATH_VT_STEP must be swap or check"
}
load_design [expr {$step eq "check" ? $::env(ECO_PATH_VT_OUTPUT) : $::env(ECO_PATH_VT_INPUT)}] 5_route.sdc
set_propagated_clock [all_clocks]
# The extraction was written with the nets so named (eco_parasitics.tcl)
source $::env(PROJECT_ROOT)/flow/common/unique_net_names.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_lib.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
if {[env_var_exists_and_non_empty ECO_EXTRA_SDC]} {
  foreach extra $::env(ECO_EXTRA_SDC) {
    source $extra
  }
}
eco_summary "path swaps, $step step"

set unit [expr {1e-12 / [sta::unit_scale time]}]
set base [file rootname $::env(RESULTS_DIR)/$::env(ECO_PATH_VT_OUTPUT)]
set cells_listed ${base}_cells.txt
set ends_listed ${base}_ends.txt

proc setup_at_ss {pin} {
  set path [find_timing_paths -to $pin -path_delay max -corner ss]
  if {[llength $path] == 0} {
    return ""
  }
  return [get_property [lindex $path 0] slack]
}

proc worst_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

if {$step eq "swap"} {
  # Paths under the margin at SS
  set margin [expr {$::env(ECO_PATH_VT_MARGIN_PS) * $unit}]
  set hold_floor [expr {($::env(ECO_HOLD_MARGIN_PS) + $::env(ECO_PATH_VT_HOLD_GUARD_PS)) * $unit}]
  set paths [find_timing_paths -path_delay max -corner ss -group_path_count 10000 \
               -endpoint_path_count 4 -unique_paths_to_endpoint -slack_max $margin -sort_by_slack]
  set ends [dict create]
  set candidates [dict create]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    if {![dict exists $ends $end]} {
      dict set ends $end [get_property $path slack]
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      dict set candidates [get_full_name $inst] $inst
    }
  }
  puts "eco: [llength $paths] paths to [dict size $ends] endpoints under\
    $::env(ECO_PATH_VT_MARGIN_PS) ps of setup slack at SS, [dict size $candidates] cells"

  # Twins of the same footprint
  set handle [open $ends_listed w]
  dict for {end slack} $ends {
    puts $handle [list $end $slack]
  }
  close $handle
  set handle [open $cells_listed w]
  set swapped 0
  dict for {name inst} $candidates {
    set master [get_property $inst ref_name]
    if {![regexp {^((\S+)_ASAP7_75t_)(R|L)$} $master -> stem kind flavour]} {
      continue
    }
    if {[string match ICG* $kind]} {
      continue
    }
    set clock 0
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} {
      continue
    }
    set twin [get_lib_cells -quiet */${stem}SL]
    if {[llength $twin] == 0} {
      puts "eco: $name ($master) is left: no SLVT twin"
      continue
    }
    set twin [lindex $twin 0]
    # The faster twin also takes hold from the paths through the cell. In
    # run T31 one swap took up to 14.4 ps from a cell's pins (_16247_, 51.5
    # to 37.1 ps at FF, with the other swaps of its paths), and the four
    # cells that came within 5 ps of hold after their swap (0.2 to 4.6 ps)
    # had held 2.8 to 9.0 ps before it. A cell whose pins hold less than
    # the hold margin and the guard before the swap is therefore left.
    set hold [worst_hold $inst]
    if {$hold < $hold_floor} {
      puts [format "eco: %s (%s) is left: hold %.1f ps before, under %.1f ps" $name $master \
        [expr {$hold / $unit}] [expr {$hold_floor / $unit}]]
      continue
    }
    puts [format "eco: %s %s to %s (hold %.1f ps before)" $name $master [get_name $twin] \
      [expr {$hold / $unit}]]
    puts $handle [list $name $master [get_name $twin]]
    replace_cell $inst $twin
    incr swapped
  }
  close $handle
  puts "eco: $swapped cells swapped to SLVT"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_PATH_VT_OUTPUT)
} else {
  # Hold of the swapped cells
  set handle [open $cells_listed]
  set entries [split [string trim [read $handle]] "\n"]
  close $handle
  set hold_margin [expr {$::env(ECO_HOLD_MARGIN_PS) * $unit}]
  set failures 0
  set worst 1e9
  foreach entry $entries {
    lassign $entry name old twin
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || [get_property $inst ref_name] ne $twin} {
      error "eco_path_vt: $name is not the swapped $twin"
    }
    set hold [worst_hold $inst]
    set worst [expr {min($worst, $hold)}]
    set verdict [expr {$hold >= $hold_margin ? "holds" : "FAILS"}]
    puts [format "eco: %s %s: hold %.1f ps at its pins (margin %s ps)" $name $verdict \
      [expr {$hold / $unit}] $::env(ECO_HOLD_MARGIN_PS)]
    if {$hold < $hold_margin} {
      incr failures
    }
  }
  if {[llength $entries] > 0} {
    puts [format "eco: worst hold of the %d swapped cells %.1f ps" [llength $entries] [expr {$worst / $unit}]]
  }

  # Setup of the endpoints before and after
  set handle [open $ends_listed]
  set ends [split [string trim [read $handle]] "\n"]
  close $handle
  set before_worst 1e9
  set after_worst 1e9
  foreach entry $ends {
    lassign $entry end before
    set pin [get_pins -quiet $end]
    if {[llength $pin] == 0} {
      set pin [get_ports $end]
    }
    set after [setup_at_ss $pin]
    puts [format "eco: %s setup at SS %.1f ps before, %.1f ps after" $end \
      [expr {$before / $unit}] [expr {$after / $unit}]]
    set before_worst [expr {min($before_worst, $before)}]
    set after_worst [expr {min($after_worst, $after)}]
  }
  if {[llength $ends] > 0} {
    puts [format "eco: worst setup at SS of the %d endpoints %.1f ps before, %.1f ps after" \
      [llength $ends] [expr {$before_worst / $unit}] [expr {$after_worst / $unit}]]
    if {$after_worst <= $before_worst} {
      puts "eco: setup at SS did not improve"
      incr failures
    }
  }
  if {$failures > 0} {
    error "eco_path_vt: $failures misses after the path swaps"
  }
  puts "eco: [llength $entries] swapped cells checked"
}
