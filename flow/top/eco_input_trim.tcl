# ==========================================================================
# eco_input_trim.tcl  Hold buffers taken off shared input trunks
# ==========================================================================

# Runs in a session of its own on the routed top (ECO_TRIM_INPUT) and
# writes ECO_TRIM_OUTPUT, ahead of the ECO stage's extraction. The hold
# repair buffers a path at its first driver, which for an input is the
# port itself, so the hold buffers of one load land ahead of the port's
# input buffer and delay every load behind it. Run T24's core 0 data bits
# that the configuration decode also takes carried up to ten such buffers
# ahead of slice 0's core_data pins, whose flat arrival then read 687.2 ps
# at SS against the slice's 550 ps budget, with 65.7 ps of hold to spare
# at FF on the decode's registers. Where a port's trunk ends on a slice pin
# and other loads, its hold buffers are removed, its wires cleared, and the
# port's own net is kept from the repair (dont_touch), so that the ECO
# stage buffers only the loads that need it. A trunk of hold buffers alone
# keeps its first as the port's buffer: without it, sign-off's
# port_buffers check found 10 of run T25's first 19 ports meeting logic.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_TRIM_INPUT) 5_route.sdc
source $::env(PROJECT_ROOT)/flow/common/eco_lib.tcl
set block [ord::get_db_block]

proc trim_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc trim_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Trunk of each input port
# --------------------------------------------------------------------------
set trimmed 0
set removed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net isSpecial] || [$port_net getSigType] eq "CLOCK"} {
    continue
  }

  set trunk {}
  set net $port_net
  while {1} {
    set loads [trim_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set next [trim_output $inst]
    if {$next eq "NULL"} {
      break
    }
    lappend trunk $inst
    set net $next
  }
  set holds {}
  foreach inst $trunk {
    if {[string match hold* [$inst getName]]} {
      lappend holds $inst
    }
  }
  if {[llength $holds] == [llength $trunk]} {
    set holds [lrange $holds 1 end]
  }
  if {[llength $holds] == 0} {
    continue
  }

  set on_slice 0
  set elsewhere 0
  foreach iterm [trim_loads $net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr on_slice
    } else {
      incr elsewhere
    }
  }
  if {$on_slice == 0 || $elsewhere == 0} {
    continue
  }

  foreach inst $holds {
    set input [[$inst findITerm A] getNet]
    set output [trim_output $inst]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }

  # The nets left on the trunk take a new global route in the ECO stage
  set net $port_net
  while {$net ne "NULL"} {
    eco_clear $net
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set loads [trim_loads $net]
    if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      break
    }
    set net [trim_output [[lindex $loads 0] getInst]]
  }
  $port_net setDoNotTouch 1
  incr trimmed
  puts "eco_input_trim: [$bterm getName], [llength $holds] hold buffers removed"
}
puts "eco_input_trim: $trimmed ports, $removed hold buffers removed"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TRIM_OUTPUT)
