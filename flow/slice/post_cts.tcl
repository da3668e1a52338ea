# ==========================================================================
# post_cts.tcl  Slice clock balance, constraints and repair
# ==========================================================================

set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Balance targets in ps at the slow corner, without derates
set ::sram_lead   40
set ::leaf_margin 5
set ::link_margin 4
set ::sram_margin 3
set ::rounds      10

# Delay of a new delay cell at SS (ps)
set ::delay_step  14

# Clock pins, arrivals, branches and delay cells
source $::env(PROJECT_ROOT)/flow/slice/clock_pads.tcl

# Delays each branch until its mean arrival is within margin of the
# target, and returns the largest remaining error that delay cells can
# mend. A branch that is late loses delay cells only where it has some.
proc clock_balance {branches target margin} {
  for {set round 0} {$round <= $::rounds} {incr round} {
    estimate_parasitics -placement
    set worst 0
    set changes {}
    foreach branch $branches {
      lassign $branch input sinks
      set error [expr {$target - [clock_mean $sinks]}]
      if {$error > 0 || [clock_pad $input] ne ""} {
        set worst [tcl::mathfunc::max $worst [expr {abs($error)}]]
      }
      lappend changes [list $input $error]
    }
    if {$worst <= $margin || $round == $::rounds} {
      return $worst
    }
    foreach change $changes {
      lassign $change input error
      if {$error > $margin} {
        for {set added 0} {$error - $added > $::delay_step} {incr added $::delay_step} {
          clock_delay_add $input
        }
        if {$error - $added > $margin} {
          clock_delay_more $input
        }
      } elseif {$error < -$margin} {
        clock_delay_less $input
      }
    }
  }
}

# ==========================================================================
# Leaf branches
# ==========================================================================

# Every net that clocks registers is a leaf, driven by a tree buffer, a
# clock gate or a link leaf buffer. No leaf can be made earlier, so all
# leaves, gated or not, are delayed up to the latest one. Link leaves are
# then set to the register mean with the tighter margin.
unset_timing_derate
estimate_parasitics -placement

set link_sinks [dict create]
foreach inst [$block getInsts] {
  if {[string match clklink_leaf_* [$inst getName]]} {
    foreach iterm [clock_sinks [[$inst findITerm Y] getNet]] {
      dict set link_sinks $iterm 1
    }
  }
}

set leaves {}
set links {}
set mixed_nets {}
set leaf_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set direct {}
  set mixed 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [[$iterm getInst] getFirstOutput]
    if {[clock_is_sink $iterm]} {
      lappend direct $iterm
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set mixed 1
    }
  }
  set driver [$net getFirstOutput]
  if {![llength $direct] || $driver eq "NULL"} {
    continue
  }
  dict set leaf_nets $net 1

  if {$mixed} {
    lappend mixed_nets [list $net $direct]
    continue
  }
  set input [clock_input [$driver getInst]]
  if {$input eq ""} {
    continue
  }
  set sinks [clock_sinks $net]
  set branch [list $input $sinks]
  if {[dict exists $link_sinks [lindex $sinks 0]]} {
    lappend links $branch
  } else {
    lappend leaves $branch
  }
}

set means {}
foreach branch [concat $leaves $links] {
  lappend means [clock_mean [lindex $branch 1]]
}
set means [lsort -real $means]
set target [lindex $means end]
puts [format "post_cts: %d leaves and %d link leaves, means %.1f to %.1f ps, target %.1f ps" \
  [llength $leaves] [llength $links] [lindex $means 0] [lindex $means end] $target]

# Registers on a net that also feeds tree buffers or gates arrive early.
# Where they are more than a buffer ahead of the target, they are moved
# behind a buffer of their own, which then takes delay cells like a leaf.
set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set split_count 0
foreach item $mixed_nets {
  lassign $item net direct
  if {$target - [clock_mean $direct] < 20} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $direct {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set name clksplit_$split_count
  set split [odb::dbInst_create $block $split_master $name]
  $split setLocation [expr {$x / [llength $direct]}] [expr {$y / [llength $direct]}]
  $split setPlacementStatus PLACED
  set split_net [odb::dbNet_create $block ${name}_net]
  $split_net setSigType CLOCK
  [$split findITerm A] connect $net
  [$split findITerm Y] connect $split_net
  foreach iterm $direct {
    $iterm disconnect
    $iterm connect $split_net
  }
  dict set leaf_nets $split_net 1
  lappend leaves [list [$split findITerm A] $direct]
  incr split_count
}
puts "post_cts: [llength $mixed_nets] nets feed both registers and the tree, $split_count split"

set error [clock_balance $leaves $target $::leaf_margin]
puts [format "post_cts: leaves within %.1f ps of %.1f ps, %d delay cells" $error $target $::clock_pad_count]
set clock_root [[$block findBTerm clk] getNet]
set register_mean [clock_mean [clock_sinks $clock_root]]
set error [clock_balance $links $register_mean $::link_margin]
puts [format "post_cts: link leaves within %.1f ps of the mean %.1f ps, %d delay cells" \
  $error $register_mean $::clock_pad_count]

# ==========================================================================
# SRAM clock pins
# ==========================================================================

# Each SRAM gets a buffer fed from the free-running tree net (never behind
# a clock gate) that needs the fewest delay cells and the least wire to
# arrive the lead ahead of the register mean. Leaf nets are left out, so
# that the balanced leaves keep their load.
set register_mean [clock_mean [clock_sinks $clock_root]]
set sram_target [expr {$register_mean - $::sram_lead}]

set free_nets [list [list $clock_root 0.0]]
set pending [list $clock_root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && ![dict exists $leaf_nets [$output getNet]]} {
      lappend free_nets [list [$output getNet] [clock_arrival $output]]
      lappend pending [$output getNet]
    }
  }
}

set sram_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
set srams {}
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found px py
  set box [$inst getBBox]
  if {$px - [$box xMin] < [$box xMax] - $px} {
    set bx [expr {[$box xMin] - 2 * $dbu - [$sram_master getWidth]}]
  } else {
    set bx [expr {[$box xMax] + 2 * $dbu}]
  }

  # The buffer stands beside the driver of the chosen net and drives the
  # wire to a second buffer at the SRAM pin, taken at 55 ps and 0.35 ps/um
  # at SS. Without the second buffer the wire left 130 ps of slew at the
  # SRAM clock pin at TT.
  set best ""
  foreach candidate $free_nets {
    lassign $candidate net arrival
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set location [list $bx $py]
    } else {
      set location [[$driver getInst] getLocation]
    }
    lassign $location x y
    set distance [expr {(abs($x - $bx) + abs($y - $py)) / double($dbu)}]
    set spare [expr {$sram_target - 55 - 0.35 * $distance - $arrival}]
    if {$spare < 0} {
      continue
    }
    set cost [expr {$spare + 0.2 * $distance}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost $location]
    }
  }

  set name clksram_$index
  set hook [odb::dbInst_create $block $sram_master $name]
  $hook setLocation {*}[lindex $best 2]
  $hook setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$hook findITerm Y] connect $net
  [$hook findITerm A] connect [lindex $best 0]

  set pin_buffer [odb::dbInst_create $block $sram_master ${name}_pin]
  $pin_buffer setLocation $bx [expr {$py - [$sram_master getHeight] / 2}]
  $pin_buffer setPlacementStatus PLACED
  set pin_net [odb::dbNet_create $block ${name}_pin_net]
  $pin_net setSigType CLOCK
  [$pin_buffer findITerm A] connect $net
  [$pin_buffer findITerm Y] connect $pin_net
  $pin connect $pin_net
  lappend srams [list [$hook findITerm A] [list $pin]]
  incr index
}

set error [clock_balance $srams $sram_target $::sram_margin]
puts [format "post_cts: %d SRAMs within %.1f ps of %.1f ps, %d delay cells in all" \
  [llength $srams] $error $sram_target $::clock_pad_count]

# Legalizing spreads the stacked delay cells, which adds wire in front of
# the SRAMs, so they are balanced once more on the legal placement.
global_connect
detailed_placement
set error [clock_balance $srams $sram_target $::sram_margin]
puts [format "post_cts: SRAMs within %.1f ps after legalization" $error]
detailed_placement
estimate_parasitics -placement

# ==========================================================================
# Constraints on the built tree, then repair
# ==========================================================================

# Port budgets count from the mean register clock arrival, which is only
# known once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/slice/frw_slice.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The copies of the clock gates load their enable and test enable nets.
repair_design_helper
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement

# ==========================================================================
# Arrival report
# ==========================================================================

clock_report $::env(REPORTS_DIR)/clock_arrivals.rpt
