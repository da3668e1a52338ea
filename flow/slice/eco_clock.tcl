# ==========================================================================
# eco_clock.tcl  Slice clock branches set again on the routed parasitics
# ==========================================================================

# A session of its own before each round of the ECO stage, on the round's
# input database (ECO_INPUT_DB) and its extraction (ECO_SPEF); it writes
# the database back. The tree stage sets the SRAM branches and the leaves
# on placement estimates with M5 wires. Once routed, the SRAM clock pins
# of slice run S32 stood 51.5 ps before the register mean at SS read flat
# (the earliest 72 ps before it, against the 40 ps of the plan's SRAM
# clock branch), and the latest registers 34 ps after it: the clock skew
# across both levels read 106.3 ps at SS (flat run of runs T28 and S32)
# against the specification's 100 ps.
#
# Here each SRAM branch is set to ECO_SRAM_LEAD_PS before the routed
# register mean, and each leaf whose routed mean is more than
# ECO_LEAF_LATE_PS after the register mean is brought back toward it, as
# far as its delay cells allow. Delay is added or taken by the cell
# nearest the branch: a swap to the next slower or faster flavour of the
# same footprint, which keeps every wire, a new delay cell, or the removal
# of one. The effect of each change is estimated from the delays that the
# routed parasitics give the existing delay cells; the next round's
# extraction reads what it did, and that round sets the branches again.
# A net whose pins change loses its wires and is routed by the ECO stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_DB) 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/common/unique_net_names.tcl
source $::env(PROJECT_ROOT)/flow/slice/clock_pads.tcl

# Fillers go first, as in eco.tcl; the ECO stage fills again at its end.
remove_fillers
set existing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend existing [$inst getName]
  }
}
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
# Balance at SS without derates, as the tree stage sets it
unset_timing_derate

set sram_lead $::env(ECO_SRAM_LEAD_PS)
set leaf_late $::env(ECO_LEAF_LATE_PS)
set margin    $::env(ECO_CLOCK_MARGIN_PS)

# Delay of BUFx2 at SS relative to SLVT, at the light loads and fast edges
# of a delay cell chain (the library's tables at 1.44 fF and 5 to 10 ps)
set ::flavour_ratio {1.00 1.19 1.52}

proc pin_arrival {inst term} {
  return [clock_arrival [$inst findITerm $term]]
}

# Existing delay cells: each one's delay on the routed wires, as an SLVT
# equivalent; new cells are taken at the mean of these.
set ::pad_base [dict create]
set ::clock_pad_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkpad_* $name]} {
    continue
  }
  regexp {clkpad_(\d+)} $name -> number
  set ::clock_pad_count [tcl::mathfunc::max $::clock_pad_count $number]
  set flavour [lsearch -exact $::delay_cells [[$inst getMaster] getName]]
  set delay [expr {[pin_arrival $inst Y] - [pin_arrival $inst A]}]
  dict set ::pad_base $name [expr {$delay / [lindex $::flavour_ratio $flavour]}]
}
set bases [dict values $::pad_base]
set ::new_pad_delay [expr {[llength $bases] ? [tcl::mathop::+ {*}$bases] / [llength $bases] : 16.0}]
puts [format "eco_clock: %d delay cells, new cell %.1f ps at SS" [llength $bases] $::new_pad_delay]

# Nets whose pins change lose their wires
set ::rewired [dict create]
proc rewire {net} {
  if {$net ne "NULL"} {
    dict set ::rewired [$net getName] $net
  }
}

# Changes the delay in front of a branch's input by about need ps, in
# steps, and returns the estimated change.
proc branch_adjust {input need margin} {
  set applied 0.0
  for {set step 0} {$step < 8} {incr step} {
    set error [expr {$need - $applied}]
    if {abs($error) <= $margin} {
      break
    }
    set options [list [list add $::new_pad_delay]]
    set pad [clock_pad $input]
    # A delay cell in front of both halves of a leaf that the stage's leaf
    # split made (flow/common/eco_leaves.tcl) is not the branch's own:
    # swapping it moves the other half as well, and removing it left the
    # other half's clock pin without a net (run S34, second round). Such a
    # branch is treated as one without a delay cell, and a cell added for
    # it stands in front of its own input alone.
    if {$pad ne "" && [llength [[[$pad findITerm Y] getNet] getITerms]] > 2} {
      set pad ""
    }
    set own [$input getInst]
    if {$pad eq "" && [clock_slowable $own]} {
      # The branch's own cell, as the tree stage slows it
      set flavour [lsearch -exact {SL L R} [lindex [split [[$own getMaster] getName] _] end]]
      if {$flavour >= 0} {
        set ratio [lindex $::flavour_ratio $flavour]
        set base [expr {([pin_arrival $own [[[$own getFirstOutput] getMTerm] getName]] -
                         [clock_arrival $input]) / $ratio}]
        if {$flavour < 2} {
          lappend options [list own_slower [expr {$base * ([lindex $::flavour_ratio [expr {$flavour + 1}]] - $ratio)}]]
        }
        if {$flavour > 0} {
          lappend options [list own_faster [expr {$base * ([lindex $::flavour_ratio [expr {$flavour - 1}]] - $ratio)}]]
        }
      }
    }
    if {$pad ne ""} {
      set name [$pad getName]
      set flavour [lsearch -exact $::delay_cells [[$pad getMaster] getName]]
      set base [dict get $::pad_base $name]
      set ratio [lindex $::flavour_ratio $flavour]
      if {$flavour < [llength $::delay_cells] - 1} {
        lappend options [list slower [expr {$base * ([lindex $::flavour_ratio [expr {$flavour + 1}]] - $ratio)}]]
      }
      if {$flavour > 0} {
        lappend options [list faster [expr {$base * ([lindex $::flavour_ratio [expr {$flavour - 1}]] - $ratio)}]]
      }
      lappend options [list remove [expr {-$base * $ratio}]]
    }
    set best ""
    foreach option $options {
      set left [expr {abs($error - [lindex $option 1])}]
      if {$left < abs($error) && ($best eq "" || $left < [lindex $best 2])} {
        set best [concat $option $left]
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best action delta
    switch $action {
      add {
        rewire [$input getNet]
        clock_delay_add $input
        dict set ::pad_base [[clock_pad $input] getName] $::new_pad_delay
      }
      own_slower {
        clock_flavour $own {SL L L R}
      }
      own_faster {
        clock_flavour $own {R L L SL}
      }
      slower {
        $pad swapMaster [[ord::get_db] findMaster [lindex $::delay_cells [expr {$flavour + 1}]]]
      }
      faster {
        $pad swapMaster [[ord::get_db] findMaster [lindex $::delay_cells [expr {$flavour - 1}]]]
      }
      remove {
        set net [$input getNet]
        set upstream [[$pad findITerm A] getNet]
        dict unset ::rewired [$net getName]
        dict unset ::pad_base $name
        rewire $upstream
        $input disconnect
        $input connect $upstream
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
      }
    }
    set applied [expr {$applied + $delta}]
  }
  return $applied
}

# ==========================================================================
# Branches and their routed arrivals
# ==========================================================================

set root [[$block findBTerm clk] getNet]
set registers {}
set sram_pins {}
foreach iterm [clock_sinks $root] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  } else {
    lappend registers $iterm
  }
}
set register_mean [clock_mean $registers]
puts [clock_summary "registers, routed" $registers]
puts [clock_summary "SRAMs, routed" $sram_pins]

# Leaves: the nets that clock registers only, each with the clock input of
# its driver
set leaves {}
set leaf_nets [dict create]
foreach iterm $registers {
  dict lappend leaf_nets [[$iterm getNet] getName] $iterm
}
dict for {name sinks} $leaf_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [clock_sinks $net]] != [llength $sinks]} {
    continue
  }
  set input [clock_input [$driver getInst]]
  if {$input ne ""} {
    lappend leaves [list $input $sinks [clock_mean $sinks]]
  }
}
set leaves [lsort -real -decreasing -index 2 $leaves]
puts [format "eco_clock: %d leaves, register mean %.1f ps at SS, latest leaf means:" \
  [llength $leaves] $register_mean]
foreach leaf [lrange $leaves 0 9] {
  lassign $leaf input sinks mean
  set latest [tcl::mathfunc::max {*}[lmap iterm $sinks {clock_arrival $iterm}]]
  puts [format "  %-40s %3d pins  mean %6.1f  latest %6.1f  delay cells %s" \
    [[$input getInst] getName] [llength $sinks] $mean $latest \
    [expr {[clock_pad $input] ne "" ? "yes" : "no"}]]
}

# ==========================================================================
# Late leaves, then the SRAM branches
# ==========================================================================

set moved 0
set moved_pins 0
set shift 0.0
if {$leaf_late >= 0} {
  foreach leaf $leaves {
    lassign $leaf input sinks mean
    set need [expr {$register_mean + $leaf_late - $mean}]
    if {$need >= -$margin} {
      continue
    }
    set applied [branch_adjust $input $need $margin]
    if {$applied != 0} {
      incr moved
      incr moved_pins [llength $sinks]
      set shift [expr {$shift + $applied * [llength $sinks]}]
      puts [format "eco_clock: leaf %s from %.1f ps, %.1f ps estimated" \
        [[$input getInst] getName] $mean $applied]
    }
  }
}
set register_mean [expr {$register_mean + $shift / [llength $registers]}]
puts [format "eco_clock: %d late leaves (%d registers) brought in, register mean %.1f ps estimated" \
  $moved $moved_pins $register_mean]

set sram_target [expr {$register_mean - $sram_lead}]
foreach pin $sram_pins {
  set sram [$pin getInst]
  # The SRAM's hook buffer, which the delay cells stand in front of
  set pin_buffer [[[$pin getNet] getFirstOutput] getInst]
  set hook [[[$pin_buffer findITerm A] getNet] getFirstOutput]
  set input [clock_input [$hook getInst]]
  set arrival [clock_arrival $pin]
  set applied [branch_adjust $input [expr {$sram_target - $arrival}] $margin]
  puts [format "eco_clock: SRAM %s at %.1f ps, target %.1f ps, %+.1f ps estimated" \
    [$sram getName] $arrival $sram_target $applied]
}

# ==========================================================================
# Wires and placement
# ==========================================================================

dict for {name net} $::rewired {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_clock: [dict size $::rewired] nets lose their wires"

# New delay cells are legalized with every cell that was there held.
set held {}
foreach name $existing {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_INPUT_DB)
