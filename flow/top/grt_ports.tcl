# ==========================================================================
# grt_ports.tcl  Top units held near the register mean on global route
#                parasitics
# ==========================================================================

# Sign-off holds every register on a port path within 5% of the period
# (50 ps) of the mean register clock arrival, at every corner. The tree
# stage balances each unit below the taps to its slice on placement
# estimates with the M6 figures (post_cts.tcl), which the routed top does
# not keep for all units alike. In run T22, on the routed database at SS,
# the decode's 23 registers in the north band (unit htree_branch_north_0)
# read 111 ps under their estimate and the output stage's 2,816 gated
# registers (63% of the top's registers, which set the mean) 71 ps under
# theirs, so the decode stood 64 ps ahead of the mean; sign-off read
# 57.4 ps (u_config.width_write_q[3], 513.0 against 570.5 ps).
#
# Here, after global routing and its repair, every unit that holds a
# register on a port path and stands more than port_lead ahead of the
# register mean at SS takes delay cells in front of its input, one a
# round, as long as it then stays within port_lead of the mean at FF too,
# with a cell taken at 10 ps there (9.1 ps measured by the tree stage of
# run T22). No unit is made earlier, and units without port registers
# keep their balance. Each round places the new cells, routes their nets
# incrementally and times again on global route parasitics. The means
# weigh each unit by its register count. A cell in front of the
# configuration decode's unit also goes in front of each clock of the
# pending copies, which the tree stage set late against the decode.
#
# Global routing under-reads the lead: on trial TP3 (run T22's flow with
# this stage, on the same slice) it read the north unit 38.5 ps ahead of
# the mean at SS, where sign-off had read 57.4 ps on run T22's routed
# database. port_lead is therefore 15 ps, so that the routed lead stays
# under 35 ps against the limit of 50.

source $::env(PROJECT_ROOT)/flow/top/clock_lib.tcl
set ::clock_pad_prefix clkpad_grt
set port_lead   15.0
set port_rounds 6
set cell_ff     10.0

# Registers on a port path: those that a data input port reaches through
# logic alone, and those that reach an output port so. The clock, the
# reset and the scan ports are left out.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set pending {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [string match scan_* $name] || $name in {clk rst_n}} {
      continue
    }
    lappend pending [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
  }
  set seen [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net direction
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen "$net $direction"]} {
      continue
    }
    dict set seen "$net $direction" 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend pending [list [$other getNet] $direction]
        }
      }
    }
  }
  return $found
}

set ports [port_registers]
set units [top_units]
set port_units [dict create]
foreach unit $units {
  foreach iterm [lindex $unit 2] {
    if {[dict exists $ports [[$iterm getInst] getName]]} {
      dict incr port_units [lindex $unit 0]
    }
  }
}
puts "grt_ports: [dict size $ports] registers on port paths, in [dict size $port_units] units"

# The unit of the configuration decode's write registers, and the clock
# inputs of the pending copies that the tree stage clocked late for the
# decoded write (clkskew_*, post_cts.tcl)
set decode_inputs [dict create]
foreach unit $units {
  foreach iterm [lindex $unit 2] {
    if {[string match {u_config.*_write_q*} [[$iterm getInst] getName]]} {
      dict set decode_inputs [lindex $unit 1] 1
      break
    }
  }
}
set skew_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkskew_* [$inst getName]]} {
    lappend skew_inputs [$inst findITerm A]
  }
}
puts "grt_ports: [dict size $decode_inputs] decode units, [llength $skew_inputs] clocks of pending copies"

# Mean arrival of each unit and of all registers at one corner
proc unit_means {units corner} {
  set total 0.0
  set count 0
  set means {}
  foreach unit $units {
    lassign $unit name input sinks
    set registers [lsearch -all -inline -not -exact [lmap iterm $sinks {
      expr {[[[$iterm getInst] getMaster] isBlock] ? "" : $iterm}}] ""]
    if {[llength $registers] == 0} {
      lappend means ""
      continue
    }
    set mean [unit_arrival $registers $corner]
    lappend means $mean
    set total [expr {$total + $mean * [llength $registers]}]
    incr count [llength $registers]
  }
  return [list [expr {$total / $count}] $means]
}

set added 0
for {set round 0} {$round <= $port_rounds} {incr round} {
  estimate_parasitics -global_routing
  lassign [unit_means $units ss] mean_ss means_ss
  lassign [unit_means $units ff] mean_ff means_ff
  puts [format "grt_ports: round %d, register mean %.1f ps at SS, %.1f ps at FF" $round $mean_ss $mean_ff]
  set late {}
  foreach unit $units unit_ss $means_ss unit_ff $means_ff {
    if {$unit_ss eq ""} {
      continue
    }
    set name [lindex $unit 0]
    set chain [llength [clock_chain [lindex $unit 1]]]
    set on_ports [expr {[dict exists $port_units $name] ? [dict get $port_units $name] : 0}]
    puts [format "grt_ports:   %-40s %5d registers, %4d on ports, %7.1f ps at SS, %7.1f ps at FF, %d delay cells" \
      $name [llength [lindex $unit 2]] $on_ports [expr {$unit_ss - $mean_ss}] [expr {$unit_ff - $mean_ff}] $chain]
    if {$on_ports > 0 && $mean_ss - $unit_ss > $port_lead && $unit_ff - $mean_ff + $cell_ff <= $port_lead} {
      lappend late [lindex $unit 1]
    }
  }
  if {[llength $late] == 0 || $round == $port_rounds} {
    break
  }
  global_route -start_incremental
  foreach input $late {
    clock_delay_add $input
    incr added
    # The pending copies follow the configuration decode that launches
    # into them. Run T23 delayed the north unit by two cells here and
    # left -28.5 ps at SS on the decode to column 7's copy
    # (u_config.cfg_height[96]) after its first ECO round, where run T22
    # had met it.
    if {[dict exists $decode_inputs $input]} {
      foreach skew $skew_inputs {
        clock_delay_add $skew
        incr added
      }
    }
  }
  detailed_placement
  global_route -end_incremental
}
puts "grt_ports: $added delay cells added"
