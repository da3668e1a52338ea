# ==========================================================================
# post_cts.tcl  Top branch delays, constraints, repair and tap report
# ==========================================================================

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Balance rounds, arrivals sampled per unit, without derates
set ::rounds        4
set ::sample_sinks  16

# Delay cells are the slice tree's own SLVT buffers, so that a branch
# scales with the slice's latency from SS to FF.
set ::delay_cell    BUFx12f_ASAP7_75t_SL

# Clock pins and arrivals, the slice's latency from its views, delay cells
# and the units below the taps
source $::env(PROJECT_ROOT)/flow/top/clock_lib.tcl

# ==========================================================================
# Top register branches
# ==========================================================================

# Each branch buffer that the H-tree script placed under a tap carries the
# top's registers of that column. The gated registers are balanced by
# their clock gates, each gate a unit of its own, and the others by their
# branch buffer. Every unit is delayed to the tap's arrival plus the
# slice's mean latency, or up to the latest unit where that is later,
# since no unit can be made earlier.
#
# The placement estimate times the nets below the taps with the signal
# wire figures, whatever set_wire_rc -clock says: run T19's 190 um of tap
# net from htree_tap_0 to the north band's delay cells read 145.5 ps on
# them and 64.0 ps routed, so the north registers, balanced on the
# estimate, arrived 111 ps before the port registers' mean at SS. On the
# M6 figures, every unit of run T19's tree read within 21 ps of its routed
# arrival after its tap (north: 207.9 ps estimated, 195.8 routed with the
# sign-off derates; the others 2 to 36 ps apart), so the branches are
# balanced on them, and the platform's signal figures come back before
# the repair.
unset_timing_derate
set_wire_rc -signal -layer M6
estimate_parasitics -placement

set units [top_units]
set slice_master [[[[lindex $::slice_pins 0 1] getInst] getMaster] getName]

foreach corner {ss ff} {
  set ::latency($corner) [slice_latency $slice_master clk $corner]
}
puts [format "post_cts: slice mean latency %.1f ps at SS, %.1f ps at FF" $::latency(ss) $::latency(ff)]

# The slice clock pin on the tap that feeds a unit, through its branch
# buffer, delay cells and any gate
proc unit_slice_pin {input} {
  set inst [[[$input getNet] getFirstOutput] getInst]
  while {![string match htree_tap_* [$inst getName]]} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  utl::error FLW 713 "post_cts: no slice clock pin on [$inst getName]"
}

# Each unit is delayed to its slice pin's arrival plus the slice's
# latency at each corner. A unit that is later than that already, such as
# the registers behind the top's clock gates with their gate and deeper
# trees, is left as it is: moving every other unit to it would take the
# slice-facing registers off the slice's latency.
proc unit_errors {units} {
  set rows {}
  foreach unit $units {
    lassign $unit name input sinks
    set slice_pin [unit_slice_pin $input]
    set row [list $input]
    foreach corner {ss ff} {
      set target [expr {[clock_arrival_at $slice_pin $corner] + $::latency($corner)}]
      lappend row [expr {$target - [unit_arrival $sinks $corner]}]
    }
    lappend rows $row
  }
  return $rows
}

# One delay cell's own delay at each corner, measured on the first unit
estimate_parasitics -placement
set probe [lindex $units 0 1]
set before(ss) [unit_arrival [lindex $units 0 2] ss]
set before(ff) [unit_arrival [lindex $units 0 2] ff]
clock_delay_add $probe
estimate_parasitics -placement
foreach corner {ss ff} {
  set ::cell_delay($corner) [expr {[unit_arrival [lindex $units 0 2] $corner] - $before($corner)}]
}
clock_delay_remove $probe
puts [format "post_cts: %s adds %.1f ps at SS, %.1f ps at FF" $::delay_cell $::cell_delay(ss) $::cell_delay(ff)]

# Each round sets the number of cells of every unit that leaves the
# smaller of its two errors, then measures again.
for {set round 0} {$round <= $::rounds} {incr round} {
  estimate_parasitics -placement
  set worst 0
  set changes {}
  foreach row [unit_errors $units] {
    lassign $row input error_ss error_ff
    set worst [tcl::mathfunc::max $worst [expr {abs($error_ss)}] [expr {abs($error_ff)}]]
    set best 0
    set best_error [expr {max(abs($error_ss), abs($error_ff))}]
    set chain [llength [clock_chain $input]]
    for {set count -$chain} {$count <= 40} {incr count} {
      set left [expr {max(abs($error_ss - $count * $::cell_delay(ss)), abs($error_ff - $count * $::cell_delay(ff)))}]
      if {$left < $best_error - 0.5} {
        set best $count
        set best_error $left
      }
    }
    lappend changes [list $input $best]
  }
  puts [format "post_cts: round %d, worst unit %.1f ps from target" $round $worst]
  if {[lsearch -index 1 -not -exact -all $changes 0] eq "" || $round == $::rounds} {
    break
  }
  foreach change $changes {
    lassign $change input count
    for {set index 0} {$index < $count} {incr index} {
      clock_delay_add $input
    }
    for {set index 0} {$index > $count} {incr index -1} {
      clock_delay_remove $input
    }
  }
}
set pads [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkpad_*]]
puts [format "post_cts: %d units, %d delay cells" [llength $units] $pads]

global_connect
detailed_placement
estimate_parasitics -placement

# ==========================================================================
# Tap arrival report
# ==========================================================================

# Nominal arrivals without derates, written before repair, which cannot
# change the tree above the branches. The H-tree's drawn wires are
# extracted and read over the placement estimates, which would take them
# at the platform's M6 figures (twice the extracted capacitance).
set insertion_limit 240.0
set window_limit    20.0

# Mean arrival at the top registers of each branch after its slice pin,
# against the slice's latency, both on the placement estimates
set branch_lines {}
foreach branch $::branches {
  lassign $branch name input sinks
  set slice_pin [unit_slice_pin $input]
  set line [format "%-22s %6d" $name [llength $sinks]]
  foreach corner {ss ff} {
    set values {}
    foreach sink $sinks {
      set value [clock_arrival_at $sink $corner]
      if {$value ne ""} {
        lappend values $value
      }
    }
    set offset [expr {[clock_mean $values] - [clock_arrival_at $slice_pin $corner]}]
    append line [format " %10.1f %10.1f" $offset $::latency($corner)]
  }
  lappend branch_lines $line
}

# Extraction rewrites every wire it reads as ordered paths of status
# ROUTED, which the detailed router would rip up. Each drawn wire is set
# aside while a copy of it is extracted, and put back afterwards.
set htree_nets {}
foreach net [$block getNets] {
  if {[string match clk_htree_* [$net getName]] && [$net getWire] ne "NULL"} {
    lappend htree_nets [$net getName]
    set drawn([$net getName]) [$net getWire]
    $drawn([$net getName]) detach
    [odb::dbWire_create $net] append $drawn([$net getName])
  }
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
set htree_spef $::env(RESULTS_DIR)/4_htree.spef
write_spef -nets [get_nets $htree_nets] $htree_spef
foreach name $htree_nets {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  $drawn($name) attach $net
}
foreach corner {ss ff} {
  read_spef -corner $corner $htree_spef
}

set report [open $::env(REPORTS_DIR)/htree_arrivals.rpt w]
puts $report "H-tree tap arrivals, ps, no derates, drawn wires extracted"
puts $report ""
puts $report [format "%-14s %-12s %10s %10s" tap slice SS FF]
foreach corner {ss ff} {
  set arrivals($corner) {}
}
foreach item $::slice_pins {
  lassign $item tap pin
  set line [format "%-14s %-12s" $tap [[$pin getInst] getName]]
  foreach corner {ss ff} {
    set value [clock_arrival_at $pin $corner]
    if {$value eq ""} {
      utl::error FLW 712 "post_cts: no clock arrival at [[$pin getInst] getName] at $corner"
    }
    lappend arrivals($corner) $value
    append line [format " %10.1f" $value]
  }
  puts $report $line
}

puts $report ""
puts $report [format "%-27s %10s %10s %10s" measure SS FF limit]
set spread_line    [format "%-27s" "tap window"]
set insertion_line [format "%-27s" "insertion, clk to tap"]
set failures {}
foreach corner {ss ff} {
  set spread [expr {[tcl::mathfunc::max {*}$arrivals($corner)] - [tcl::mathfunc::min {*}$arrivals($corner)]}]
  set insertion [tcl::mathfunc::max {*}$arrivals($corner)]
  append spread_line [format " %10.1f" $spread]
  append insertion_line [format " %10.1f" $insertion]
  if {$spread > $window_limit} {
    lappend failures "tap window at [string toupper $corner]"
  }
  if {$insertion > $insertion_limit} {
    lappend failures "insertion at [string toupper $corner]"
  }
}
puts $report [format "%s %10.1f" $spread_line $window_limit]
puts $report [format "%s %10.1f" $insertion_line $insertion_limit]

# The tap's own stage depends on the slice clock pin's load in its view,
# so the arrival at the tap inputs is given as well (latest corner only).
set inputs {}
foreach item $::slice_pins {
  set tap [$block findInst [lindex $item 0]]
  lappend inputs [clock_arrival [$tap findITerm A]]
}
set pin_load [get_property [lindex [get_lib_pins */$slice_master/clk] 0] capacitance]
puts $report [format "%-27s %10.1f %10s" "insertion, clk to tap input" [tcl::mathfunc::max {*}$inputs] -]
puts $report [format "%-27s %10.1f %10s" "slice clock pin load, fF" $pin_load -]

puts $report ""
puts $report "top registers after their slice pin, ps, placement estimates"
puts $report [format "%-22s %6s %10s %10s %10s %10s" branch sinks "SS top" "SS slice" "FF top" "FF slice"]
foreach line $branch_lines {
  puts $report $line
}
puts $report ""
puts $report [format "slice mean latency from its views: %.1f ps at SS, %.1f ps at FF" $::latency(ss) $::latency(ff)]
puts $report ""
if {[llength $failures]} {
  puts $report "FAIL [join $failures {, }]"
} else {
  puts $report "PASS tap window and insertion within limits at SS and FF"
}
close $report

# ==========================================================================
# Constraints on the built tree, then repair
# ==========================================================================

# Port budgets count from the mean register clock arrival, which is only
# known once the tree is built, so the SDC is read again here. The data
# nets are estimated with the platform's signal figures again.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/top/frw_top.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==========================================================================
# Pending copies clocked late
# ==========================================================================

# The decoded write reaches the east columns' pending copies over about
# 1 mm of buffered wire from the decode in the north band, and run T21
# read -59.5 ps at SS on u_config.value_q[5] to u_config.cfg_height[96]
# (column 7) once routed, where its ECO repair had read -14.1 ps. The
# copies drive nothing but their slice's cfg_ pins, whose 0.40 ns budget
# the flat run of run T21 met with 150 ps to spare (latest arrival 248.1
# ps at SS). Each column's copies therefore get a clock of their own,
# delayed by whole delay cells towards the middle of their input and
# output slack: at most by what brings the input to skew_goal, at most
# skew_limit at SS (TOP_COPY_SKEW_PS, 80 ps in trial TP1), and never
# below skew_hold of hold slack at the input.
set skew_goal  100.0
set skew_limit $::env(TOP_COPY_SKEW_PS)
set skew_hold  20.0
set ::copy_unit [expr {[sta::unit_scale time] / 1e-12}]

proc copy_slack {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst * $::copy_unit}]
}

# Hold at a copy's input counts only the decode's paths: the copy's own
# hold path through its enable loop moves with its clock.
proc copy_hold {inputs} {
  set starts [get_cells {u_config.value_q* u_config.*_write_q*}]
  set worst 1e9
  foreach path [find_timing_paths -from $starts -to $inputs -path_delay min \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [expr {$worst * $::copy_unit}]
}

set copy_groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_config\.cfg_(width|height|left|right)\\?\[([0-9]+)\\?\]} [$inst getName] -> kind index]} {
    continue
  }
  switch $kind {
    width   { set column [expr {$index / 4}] }
    height  { set column [expr {$index / 13}] }
    default { set column $index }
  }
  set clock [$inst findITerm CLK]
  dict lappend copy_groups "$column [[$clock getNet] getName]" $inst
}

set skewed 0
foreach key [lsort -dictionary [dict keys $copy_groups]] {
  set insts [dict get $copy_groups $key]
  set inputs {}
  set outputs {}
  foreach inst $insts {
    lappend inputs [get_pins "[$inst getName]/D"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set setup_in  [copy_slack $inputs slack_max]
  set setup_out [copy_slack $outputs slack_max]
  set hold_in   [copy_hold $inputs]
  set want [expr {min(($setup_out - $setup_in) / 2.0, $skew_goal - $setup_in, $skew_limit)}]
  set count 0
  while {($count + 1) * $::cell_delay(ss) <= $want
         && ($count + 1) * $::cell_delay(ff) <= $hold_in - $skew_hold} {
    incr count
  }
  puts [format "post_cts: copies of column %s on %s, %d registers, setup %.1f in and %.1f out, hold %.1f in, %d delay cells" \
    [lindex $key 0] [lindex $key 1] [llength $insts] $setup_in $setup_out $hold_in $count]
  if {$count == 0 || $skew_limit <= 0} {
    continue
  }

  # One delay cell between the leaf and the copies, the rest ahead of it
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set name "clkskew_[lindex $key 0]_[incr skewed]"
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_cell] $name]
  $cell setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set leaf [[[lindex $insts 0] findITerm CLK] getNet]
  [$cell findITerm A] connect $leaf
  [$cell findITerm Y] connect $net
  foreach inst $insts {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $net
  }
  for {set index 1} {$index < $count} {incr index} {
    clock_delay_add [$cell findITerm A]
  }
}
if {$skewed > 0} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts [format "post_cts: %d pending copy groups clocked late" $skewed]

# Hold repair runs into the resizer's buffer limit (RSZ-0060) on the paths
# from the slices' earliest clock leaves, with about 4,000 buffers in. The
# buffers placed until then are kept, and what is left stands at sign-off.
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold} message]} {
  puts "post_cts: hold repair stopped: $message"
}
detailed_placement
global_connect
estimate_parasitics -placement
