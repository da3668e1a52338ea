# ==========================================================================
# flat_timing.tcl  Flat timing of frw_top with every slice copy
# ==========================================================================

source [file join [file dirname [info script]] flat_setup.tcl]

# --------------------------------------------------------------------------
# Whole design
# --------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
set failing [dict create setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min]]
elapsed timing
flat setup_wns_ps [ps $setup_wns]
flat setup_tns_ps [ps [total_negative_slack -max]]
flat setup_failing_endpoints [dict get $failing setup]
flat hold_wns_ps  [ps $hold_wns]
flat hold_tns_ps  [ps [total_negative_slack -min]]
flat hold_failing_endpoints [dict get $failing hold]

set path_report [file join $out_dir paths_$corner.rpt]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > [file join $out_dir setup_$corner.rpt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > [file join $out_dir hold_$corner.rpt]

# --------------------------------------------------------------------------
# Named paths
# --------------------------------------------------------------------------

# Worst setup and hold path of one named group. A group that matches no
# path has no figure, which fails its target.
set group_worst [dict create]

proc named_path {group name arguments} {
  foreach delay {max min} check {setup hold} {
    set ends {}
    catch {set ends [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1]}
    if {[llength $ends] == 0} {
      flat ${name}_${check}_ps none
      dict set ::group_worst $group $check none
      continue
    }
    set path_end [lindex $ends 0]
    set slack [get_property $path_end slack]
    set from [get_full_name [get_property $path_end startpoint]]
    set to [get_full_name [get_property $path_end endpoint]]
    puts [format "FLAT %s %-28s %s  %s -> %s" $::label ${name}_${check}_ps [ps $slack] $from $to]
    sta::redirect_file_append_begin $::path_report
    puts "# $name $check"
    sta::report_path_ends $ends
    sta::redirect_file_end
    if {![dict exists $::group_worst $group $check]} {
      dict set ::group_worst $group $check $slack
    } elseif {[dict get $::group_worst $group $check] ne "none"} {
      dict set ::group_worst $group $check [expr {min($slack, [dict get $::group_worst $group $check])}]
    }
  }
}

proc missing_path {group name} {
  foreach check {setup hold} {
    flat ${name}_${check}_ps none
    dict set ::group_worst $group $check none
  }
}

close [open $path_report w]

if {$mode eq "func"} {
  set path_groups {seam status spine release config}

  # Data pins alone, because the scan hops between these registers reach
  # their SI pins and are not the named paths
  set top_registers_config [get_pins -quiet u_config.*/D]
  set spine_pair [get_cells -quiet u_spine.pair_*]
  set spine_half [get_cells -quiet u_spine.half_*]
  set spine_half_data [get_pins -quiet u_spine.half_*/D]
  set output_stage_data [get_pins -quiet u_output.*/D]

  # Seam links run west, status links east, each from one slice's launching
  # register to its neighbour's capturing register.
  foreach k [lrange $slices 1 end] {
    named_path seam seam_${k}_[expr {$k - 1}] [list -through [get_pins -quiet u_slice_$k/seam_out_*]]
  }
  foreach k [lrange $slices 0 end-1] {
    named_path status status_${k}_[expr {$k + 1}] [list -through [get_pins -quiet u_slice_$k/stat_out_*]]
  }

  # Return words into the pair stations, then on through the half stations
  # into the output stage
  foreach k $slices {
    named_path spine ret_$k [list -through [get_pins -quiet u_slice_$k/ret_*]]
  }
  named_path spine spine_pair_half [list -from $spine_pair -to $spine_half_data]
  named_path spine spine_half_output [list -from $spine_half -to $output_stage_data]

  # Release request: superblock ready into the sequencer, grant into the slice
  foreach k $slices {
    named_path release ready_$k [list -through [get_pins -quiet u_slice_$k/sb_*]]
    named_path release release_$k [list -through [get_pins -quiet u_slice_$k/rel_*]]
  }

  # Configuration beats of core 0 into the decoder, and its copies out to the
  # slices
  named_path config config_core0 \
    [list -from [get_ports -quiet {core0_valid core0_data* core0_tag*}] -to $top_registers_config]
  named_path config config_ready0 [list -through [get_pins -quiet u_slice_0/core_ready] -to $top_registers_config]
  foreach k $slices {
    named_path config config_$k [list -through [get_pins -quiet u_slice_$k/cfg_*]]
  }
} else {
  set path_groups {enable gate scan_in scan_out chain}

  # Chains 0 to 31 run from the top's ports through the slices, chains 32
  # and 33 through the top's registers alone. A netlist without its scan
  # ports is not stitched, so it stops the session.
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable] == 0} {
    flat_error "the top has no port scan_en"
  }
  foreach k $slices {
    foreach pattern {scan_en scan_in* scan_out*} {
      if {[llength [get_pins -quiet u_slice_$k/$pattern]] == 0} {
        flat_error "u_slice_$k has no pin $pattern"
      }
    }
  }

  # Scan flops and the test pins of the slices' clock gates, by level
  set scan_cells [dict create]
  set scan_data [dict create]
  set scan_flops 0
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*" *] {
    set name [get_full_name $cell]
    set level [expr {[regexp {^u_slice_(\d+)/} $name -> k] ? $k : "top"}]
    dict lappend scan_cells $level $cell
    dict lappend scan_data $level {*}[get_pins -quiet $name/SI]
    incr scan_flops
  }
  set gate_pins [dict create]
  set clock_gates 0
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
    set name [get_full_name $cell]
    if {[regexp {^u_slice_(\d+)/} $name -> k]} {
      dict lappend gate_pins $k {*}[get_pins -quiet $name/SE]
      incr clock_gates
    }
  }
  flat scan_flops $scan_flops
  flat slice_clock_gates $clock_gates

  # Scan enable into each copy, to its scan flops and clock gates, and the
  # clock gates alone
  foreach k $slices {
    named_path enable enable_$k [list -from $scan_enable -through [get_pins u_slice_$k/scan_en]]
  }
  foreach k $slices {
    if {[dict exists $gate_pins $k]} {
      named_path gate gate_$k [list -from $scan_enable -to [dict get $gate_pins $k]]
    } else {
      missing_path gate gate_$k
    }
  }

  # Chain links across the slice edges: from the top's scan_in ports to
  # each chain's first flop, and from its last flop to scan_out
  foreach k $slices {
    named_path scan_in scan_in_$k [list -through [get_pins u_slice_$k/scan_in*]]
  }
  foreach k $slices {
    named_path scan_out scan_out_$k [list -through [get_pins u_slice_$k/scan_out*]]
  }

  # Shift hops between the scan flops of each level
  foreach level [concat top $slices] {
    if {[dict exists $scan_data $level]} {
      named_path chain chain_$level [list -from [dict get $scan_cells $level] -to [dict get $scan_data $level]]
    } else {
      missing_path chain chain_$level
    }
  }
}

foreach group $path_groups {
  foreach check {setup hold} {
    set worst [dict get $group_worst $group $check]
    if {$worst ne "none"} {
      set worst [ps $worst]
    }
    flat ${group}_${check}_ps $worst
  }
}
elapsed paths

# --------------------------------------------------------------------------
# Slice port budgets
# --------------------------------------------------------------------------

# The budgets are the functional mode's
if {$mode eq "func"} {
  source [file join [file dirname [info script]] slice_budgets.tcl]
}

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

integrity_targets {setup hold}
target setup setup_wns_ps [clocked $setup_wns] 0 min
target hold hold_wns_ps [clocked $hold_wns] 0 min
foreach group $path_groups {
  target setup ${group}_setup_ps [clocked [dict get $group_worst $group setup]] 0 min
  target hold ${group}_hold_ps [clocked [dict get $group_worst $group hold]] 0 min
}

flat runtime_s [expr {([clock milliseconds] - $start_ms) / 1000}]

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

# One line for each check, with the worst slack and the failing endpoints
# of the whole design, the worst slack of each named group and, in the
# functional mode, of the slice budgets, as measured, whatever the targets
# made of them. scripts/flat_timing.sh puts the mode in front.
set wns [dict create setup $setup_wns hold $hold_wns]
set tns [dict create setup [total_negative_slack -max] hold [total_negative_slack -min]]
foreach check {setup hold} budget_check {max min} {
  set line [list SUMMARY $corner $check [ps [dict get $wns $check]] [ps [dict get $tns $check]] \
              [dict get $failing $check]]
  foreach group $path_groups {
    set worst [dict get $group_worst $group $check]
    lappend line [expr {$worst eq "none" ? "none" : [ps $worst]}]
  }
  if {$mode eq "func"} {
    set worst [dict get $budget_worst $budget_check]
    lappend line [expr {$worst eq "none" ? "none" : [ps $worst]}]
  }
  lappend line [line_result $check] [basis]
  puts [join $line " "]
}

if {$failed_targets > 0} {
  puts "FLAT $label FAIL $failed_targets targets"
  exit 1
}
puts "FLAT $label PASS"
exit 0
