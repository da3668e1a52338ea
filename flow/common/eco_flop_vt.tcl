# ==========================================================================
# eco_flop_vt.tcl  Cells swapped to SLVT on the routed database
# ==========================================================================

# Runs in a session of its own on a routed database and its extraction
# (ECO_FLOP_VT_INPUT and ECO_SPEF) and writes ECO_FLOP_VT_OUTPUT. The scan
# flops are kept from the repair (SDF* in DONT_USE_CELLS), so that it
# neither inserts nor resizes them, and so it cannot make a register
# faster either. A flip-flop's SLVT cell of the same size and function has
# the same footprint and pins, so the swap changes no wire.
#
# ECO_FLOP_VT_SELECT picks the registers:
# - "setup", ahead of the ECO stage's repair: each flip-flop that launches
#   or captures a path under ECO_FLOP_VT_MARGIN_PS of setup slack at SS.
#   Top run T23's last miss (-9.6 ps at SS on u_config.height_write_q to
#   u_config.cfg_height[101]) ended on an RVT SDFHx1 whose setup time
#   there was 51 ps, where the SLVT one takes about 20 ps less. The swap
#   also makes the register's clock to output faster, which shortens the
#   hold paths that start there, and the repair that follows mends them.
#   Swapped after the repair instead (trial TP4), 41 registers took setup
#   at SS from -16.2 to -3.9 ps but hold at FF from +1.6 to -9.7 ps (the
#   output stage's port registers to the scan inputs of its entries).
# - "slew", after the ECO stage's last routing: each cell that drives a
#   net with a load pin over its slew limit, other than a clock gate or a
#   clock net's driver. Run T24's first ECO stage was left with one,
#   _14617_/A at 0.3201 ns against 0.32 ns, on a net of 68 um from the
#   spine register u_spine.half_data[32], and its second with one behind
#   the buffer place6923 (BUFx5, RVT).
#
# ECO_FLOP_VT_STEP "swap" swaps and lists the registers; "check" reads the
# swapped database in a new session and stops the stage where a swapped
# register is left under ECO_HOLD_MARGIN_PS of hold slack at any pin, or,
# with the slew selection, where a pin stays over its slew limit. Timing
# read in the session that swaps is not used: on run T23's database, after
# replace_cell, OpenSTA read -1906.4 ps of setup at SS in that session,
# where a new session on the written database read +11.6 ps.

source $::env(SCRIPTS_DIR)/load.tcl
foreach {name value} {ECO_FLOP_VT_MARGIN_PS 10 ECO_FLOP_VT_INPUT 5_3_fillcell.odb
                      ECO_FLOP_VT_OUTPUT 5_3_flop_vt.odb ECO_SPEF 5_4_eco_before.spef
                      ECO_FLOP_VT_SELECT setup ECO_FLOP_VT_STEP swap ECO_HOLD_MARGIN_PS 5} {
  if {![env_var_exists_and_non_empty $name]} {
    set ::env($name) $value
  }
}
load_design [expr {$::env(ECO_FLOP_VT_STEP) eq "check" ? $::env(ECO_FLOP_VT_OUTPUT) : $::env(ECO_FLOP_VT_INPUT)}] 5_route.sdc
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
eco_summary "register swaps, $::env(ECO_FLOP_VT_STEP) step"

set unit [expr {1e-12 / [sta::unit_scale time]}]
set margin [expr {$::env(ECO_FLOP_VT_MARGIN_PS) * $unit}]

# The SLVT twin of a cell, or "" where there is none. The setup selection
# takes flip-flops only (DFF*, SDF*); the slew selection takes any driver
# but a clock gate or a cell on a clock net, whose swap would move the
# clock of its registers.
proc flop_vt_twin {inst} {
  set master [get_property $inst ref_name]
  if {![regexp {^((\S+)_ASAP7_75t_)(R|L)$} $master -> stem base flavour]} {
    return ""
  }
  if {$::env(ECO_FLOP_VT_SELECT) eq "setup" && ![regexp {^(DFF|SDF)} $base]} {
    return ""
  }
  if {[string match ICG* $base]} {
    return ""
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin [get_lib_cells -quiet */${stem}SL]
  if {[llength $twin] == 0} {
    return ""
  }
  return [lindex $twin 0]
}

proc flop_vt_worst_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set listed [file rootname $::env(RESULTS_DIR)/$::env(ECO_FLOP_VT_OUTPUT)]_flop_vt.txt

if {$::env(ECO_FLOP_VT_STEP) eq "swap"} {
  set candidates {}
  set seen [dict create]
  if {$::env(ECO_FLOP_VT_SELECT) eq "setup"} {
    # Registers at either end of the paths under the margin, worst first
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
      foreach end {endpoint startpoint} {
        set pin [get_property $path $end]
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {![dict exists $seen $name]} {
          dict set seen $name 1
          lappend candidates $inst
        }
      }
    }
    puts "eco: [llength $candidates] cells at the ends of paths under $::env(ECO_FLOP_VT_MARGIN_PS) ps of setup slack"
  } elseif {$::env(ECO_FLOP_VT_SELECT) eq "slew"} {
    # Drivers of the nets with a load pin over its slew limit
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins 0
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+)\s+\(VIOLATED\)} $line -> name slack]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
        continue
      }
      incr pins
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        if {![dict exists $seen $name]} {
          dict set seen $name 1
          lappend candidates $inst
        }
      }
    }
    puts "eco: $pins load pins over their slew limit, [llength $candidates] drivers"
  } else {
    error "eco_flop_vt: ECO_FLOP_VT_SELECT must be setup or slew"
  }
  set handle [open $listed w]
  set swapped 0
  foreach inst $candidates {
    set twin [flop_vt_twin $inst]
    if {$twin eq ""} {
      puts "eco: [get_full_name $inst] ([get_property $inst ref_name]) is left: no SLVT twin to take"
      continue
    }
    puts [format "eco: %s %s to %s (hold %.1f ps before)" [get_full_name $inst] \
      [get_property $inst ref_name] [get_name $twin] [expr {[flop_vt_worst_hold $inst] / $unit}]]
    puts $handle [list [get_full_name $inst] [get_property $inst ref_name] [get_name $twin]]
    replace_cell $inst $twin
    incr swapped
  }
  close $handle
  puts "eco: $swapped cells swapped to SLVT"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_FLOP_VT_OUTPUT)
} elseif {$::env(ECO_FLOP_VT_STEP) eq "check"} {
  # A new session on the swapped database: every swapped register keeps
  # ECO_HOLD_MARGIN_PS of hold slack at its pins, and with the slew
  # selection no load pin stays over its limit. No repair follows this
  # step, so a miss stops the stage.
  set handle [open $listed]
  set entries [split [string trim [read $handle]] "\n"]
  close $handle
  set hold_margin [expr {$::env(ECO_HOLD_MARGIN_PS) * $unit}]
  set failures 0
  foreach entry $entries {
    lassign $entry name old twin
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || [get_property $inst ref_name] ne $twin} {
      error "eco_flop_vt: $name is not the swapped $twin"
    }
    set hold [flop_vt_worst_hold $inst]
    set verdict [expr {$hold >= $hold_margin ? "holds" : "FAILS"}]
    puts [format "eco: %s %s: hold %.1f ps at its pins (margin %s ps)" $name $verdict \
      [expr {$hold / $unit}] $::env(ECO_HOLD_MARGIN_PS)]
    if {$hold < $hold_margin} {
      incr failures
    }
  }
  if {$::env(ECO_FLOP_VT_SELECT) eq "slew" && [sta::max_slew_violation_count] > 0} {
    puts "eco: [sta::max_slew_violation_count] pins still over their slew limit"
    incr failures
  }
  if {$failures > 0} {
    error "eco_flop_vt: $failures misses after the register swaps"
  }
  puts "eco: [llength $entries] swapped cells checked"
} else {
  error "eco_flop_vt: ECO_FLOP_VT_STEP must be swap or check"
}
