# ==========================================================================
# clock_pads.tcl  Slice clock branches and their delay cells
# ==========================================================================

# Sourced by the tree stage (post_cts.tcl), which sets the branches on
# placement estimates, and by the ECO stage (eco_clock.tcl), which sets
# them again on the routed parasitics.

# Delay cells from fastest to slowest. A new cell is always the fastest,
# and finer steps swap the cell nearest the branch to a slower flavour.
set ::delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

# ==========================================================================
# Clock pins and arrivals
# ==========================================================================

source $::env(PROJECT_ROOT)/flow/slice/clock_report.tcl

proc clock_mean {iterms} {
  set total 0
  foreach iterm $iterms {
    set total [expr {$total + [clock_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# ==========================================================================
# Delay cells
# ==========================================================================

# A branch is {input sinks}: the clock input of the cell that drives the
# branch, and the pins whose mean arrival is balanced. Delay cells form a
# chain in front of the input. The cell nearest the input is the one that
# is swapped or removed.
proc clock_pad {input} {
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match clkpad_* [[$driver getInst] getName]]} {
    return ""
  }
  return [$driver getInst]
}

proc clock_delay_add {input} {
  set block [ord::get_db_block]
  set name "clkpad_[incr ::clock_pad_count]"
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::delay_cells 0]] $name]
  lassign [[$input getInst] getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set upstream [$input getNet]
  $input disconnect
  [$pad findITerm A] connect $upstream
  [$pad findITerm Y] connect $net
  $input connect $net
}

# Steps finer than a delay cell swap the branch's own cell to the next
# slower or faster threshold voltage of the same size.
proc clock_flavour {inst order} {
  set name [[$inst getMaster] getName]
  foreach {from to} $order {
    if {[string match *_ASAP7_75t_$from $name]} {
      set master [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        return 1
      }
    }
  }
  return 0
}

proc clock_delay_more {input} {
  set pad [clock_pad $input]
  if {$pad ne ""} {
    set index [lsearch -exact $::delay_cells [[$pad getMaster] getName]]
    if {$index < [llength $::delay_cells] - 1} {
      $pad swapMaster [[ord::get_db] findMaster [lindex $::delay_cells [expr {$index + 1}]]]
      return
    }
  } elseif {[clock_slowable [$input getInst]] && [clock_flavour [$input getInst] {SL L L R}]} {
    return
  }
  clock_delay_add $input
}

# A branch's own cell is slowed only where it drives at most 16 pins. In
# slice run S27 the clock gates slowed to LVT or RVT with 20 to 23
# registers read up to 61.4 ps of clock slew at TT against the limit of
# 60, where the SLVT gates with 20 or more registers that span no SRAM read
# at most 51.8 ps; such branches take delay cells instead.
set ::slowable_loads 16
proc clock_slowable {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  return [expr {[llength [[$output getNet] getITerms]] - 1 <= $::slowable_loads}]
}

proc clock_delay_less {input} {
  set pad [clock_pad $input]
  if {$pad eq ""} {
    clock_flavour [$input getInst] {R L L SL}
    return
  }
  set index [lsearch -exact $::delay_cells [[$pad getMaster] getName]]
  if {$index > 0} {
    $pad swapMaster [[ord::get_db] findMaster [lindex $::delay_cells [expr {$index - 1}]]]
    return
  }
  set upstream [[$pad findITerm A] getNet]
  set net [$input getNet]
  $input disconnect
  $input connect $upstream
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
}
set ::clock_pad_count 0
