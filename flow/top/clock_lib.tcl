# ==========================================================================
# clock_lib.tcl  Top clock procedures shared by the tree stage
#                (post_cts.tcl) and the global route stage (grt_ports.tcl)
# ==========================================================================

# Delay cells are the slice tree's own SLVT buffers, so that a branch
# scales with the slice's latency from SS to FF. Cells of a later stage
# take a prefix of their own (clock_pad_prefix), so that their names are
# new.
if {![info exists ::delay_cell]} {
  set ::delay_cell BUFx12f_ASAP7_75t_SL
}
if {![info exists ::sample_sinks]} {
  set ::sample_sinks 16
}
if {![info exists ::clock_pad_prefix]} {
  set ::clock_pad_prefix clkpad
}

# ==========================================================================
# Clock pins and arrivals
# ==========================================================================

proc clock_is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Register and slice clock pins below a net, through buffers and gates
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[clock_is_sink $iterm]} {
      lappend found $iterm
      continue
    }
    set output [[$iterm getInst] getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[clock_sinks [$output getNet]]
    }
  }
  return $found
}

proc clock_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Latest rising arrival over all corners, in ps
proc clock_arrival {iterm} {
  return [expr {[get_property [clock_pin $iterm] arrival_max_rise] * [sta::unit_scale time] / 1e-12}]
}

# Rising arrival at one corner, in ps, read from the hold check at a data
# pin of the same cell, because pin arrivals are kept only as the worst
# over all corners
proc clock_arrival_at {iterm scene} {
  set inst [$iterm getInst]
  set clock [[$iterm getMTerm] getName]
  foreach data [$inst getITerms] {
    if {![$data isInputSignal] || [$data getNet] eq "NULL" || [[$data getMTerm] getName] eq $clock} {
      continue
    }
    set ends [find_timing_paths -to [clock_pin $data] -scenes $scene -path_delay min]
    foreach end $ends {
      if {[$end is_check] && [get_full_name [[$end target_clk_path] pin]] eq [get_full_name [clock_pin $iterm]]} {
        return [expr {[[$end target_clk_path] arrival] / 1e-12}]
      }
    }
  }
  return ""
}

proc clock_mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# ==========================================================================
# Slice clock latency from its timing views
# ==========================================================================

# The slice's view gives the earliest and latest register clock arrival
# behind its clock pin as min and max clock tree paths, and their middle is
# taken as the slice's mean latency. The copy that the top reads while the
# slice has no tree of its own carries none, so the top's registers are
# then matched to the tap.
proc slice_latency {master pin corner} {
  set variable [string toupper $corner]_LIB_FILES
  if {![info exists ::env($variable)]} {
    return 0.0
  }
  foreach file $::env($variable) {
    if {![string match *.lib $file] || ![file exists $file]} {
      continue
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp -indices [format {cell\s*\(\s*"?%s"?\s*\)} $master] $text cell]} {
      continue
    }
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
      set scale 1000.0
    }
    if {![regexp -indices -start [lindex $cell 1] [format {pin\s*\(\s*"?%s"?\s*\)} $pin] $text start]} {
      return 0.0
    }
    set next [string first "pin(" $text [lindex $start 1]]
    set group [string range $text [lindex $start 1] [expr {$next < 0 ? "end" : $next}]]
    set values {}
    foreach kind {min max} {
      set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\w*\)\s*.\s*values\s*\(\s*"([-0-9.eE+]+)} $kind]
      if {[regexp $pattern $group -> value]} {
        lappend values [expr {$value * $scale}]
      }
    }
    if {[llength $values] == 2} {
      return [clock_mean $values]
    }
    return 0.0
  }
  return 0.0
}

# ==========================================================================
# Delay cells
# ==========================================================================

# Delay cells form a chain in front of a unit's input, each placed on the
# unit's input and spread by the legalizer.
proc clock_pad {input} {
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match clkpad_* [[$driver getInst] getName]]} {
    return ""
  }
  return [$driver getInst]
}

# Delay cells in front of an input, nearest first
proc clock_chain {input} {
  set chain {}
  set net [$input getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkpad_* [[$driver getInst] getName]]} {
      return $chain
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc clock_delay_add {input} {
  set block [ord::get_db_block]
  set name "${::clock_pad_prefix}_[incr ::clock_pad_count]"
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_cell] $name]
  lassign [[$input getInst] getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  # A tap net is dont-touch against repair, so it is released while the
  # chain is hooked on and then held again.
  set upstream [$input getNet]
  set held [$upstream isDoNotTouch]
  $upstream setDoNotTouch 0
  $input disconnect
  [$pad findITerm A] connect $upstream
  [$pad findITerm Y] connect $net
  $input connect $net
  $upstream setDoNotTouch $held
}

proc clock_delay_remove {input} {
  set pad [clock_pad $input]
  if {$pad eq ""} {
    return
  }
  set upstream [[$pad findITerm A] getNet]
  set held [$upstream isDoNotTouch]
  $upstream setDoNotTouch 0
  set net [$input getNet]
  $input disconnect
  $input connect $upstream
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $upstream setDoNotTouch $held
}
set ::clock_pad_count 0

# ==========================================================================
# Units
# ==========================================================================

proc clock_gate_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend found $iterm
    } elseif {![clock_is_sink $iterm]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[clock_gate_inputs [$output getNet]]
      }
    }
  }
  return $found
}

# Each branch buffer that the H-tree script placed under a tap carries the
# top's registers of that column. The gated registers form a unit per
# clock gate, the others a unit per branch buffer. Returns the units as
# {name input sinks}, sets ::branches to {name input sinks} of each branch
# buffer and ::slice_pins to {tap pin} of each slice.
proc top_units {} {
  set block [ord::get_db_block]
  set ::slice_pins {}
  set branches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [$inst findITerm clk]
      set tap_net [$pin getNet]
      lappend ::slice_pins [list [[[$tap_net getFirstOutput] getInst] getName] $pin]
    } elseif {[string match htree_branch_* [$inst getName]]} {
      lappend branches [list [$inst getName] [$inst findITerm A] [clock_sinks [[$inst findITerm Y] getNet]]]
    }
  }
  set ::slice_pins [lsort -dictionary -index 0 $::slice_pins]
  set ::branches $branches

  set units {}
  foreach branch $branches {
    lassign $branch name input sinks
    set gates [clock_gate_inputs [[[$input getInst] findITerm Y] getNet]]
    if {[llength $gates] == 0} {
      lappend units [list $name $input $sinks]
      continue
    }
    foreach gate $gates {
      set output [[$gate getInst] getFirstOutput]
      lappend units [list [[$gate getInst] getName] $gate [clock_sinks [$output getNet]]]
    }
  }
  return $units
}

# Mean arrival of a unit's registers at one corner, from a sample of them
proc unit_arrival {sinks corner} {
  set step [expr {max(1, [llength $sinks] / $::sample_sinks)}]
  set values {}
  for {set index 0} {$index < [llength $sinks]} {incr index $step} {
    set value [clock_arrival_at [lindex $sinks $index] $corner]
    if {$value ne ""} {
      lappend values $value
    }
  }
  return [clock_mean $values]
}
