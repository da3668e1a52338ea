# ==========================================================================
# eco_lib.tcl  Procedures shared by the ECO stage's sessions
# ==========================================================================

# Parasitics of the routed wires, read at both corners
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc eco_summary {label} {
  set line "eco: $label"
  foreach corner {ss ff} {
    append line [format "  %s setup %.1f hold %.1f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  puts $line
  puts "eco: slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}


# Whether a wire holds segments of status FIXED (the top's drawn H-tree)
proc eco_wire_fixed {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
        || $op == $::odb::dbWireDecoder_SHORT} {
      if {[$decoder getWireType] eq "FIXED"} {
        return 1
      }
    }
  }
}

# Wires of a net removed for detailed routing, unless special or FIXED
proc eco_clear {net} {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [eco_wire_fixed [$net getWire]]} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

# Signal nets of the cells within reach (dbu) of a cell, and the cell's own
# nets, lose their wires; SRAMs and slices are left alone
proc eco_clear_around {inst reach} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set count 0
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
      continue
    }
    if {[[$other getMaster] getType] eq "BLOCK" || [string match fakeram* [[$other getMaster] getName]]} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ($other eq $inst || [$net getSigType] ne "CLOCK")} {
        incr count [eco_clear $net]
      }
    }
  }
  return $count
}

# Routed nets whose load pins still miss the slew limit after repair_design
# --------------------------------------------------------------------------
# repair_design buffers a net by the length of its Steiner tree, but the
# slice's slow nets are long on the router's detours: in slice run S20 the
# 72 pins over the limit at SS stood on nets routed two to three times their
# half perimeter on M2 and M3 (net6742: 118 um of half perimeter, 232 um
# routed, 0.373 ns at the far pin behind a BUFx16f), which the repair did not
# see as long. Each such net gets a buffer halfway between its driver and
# the centre of its slow loads, which take it as their driver; both halves
# are routed again.
proc eco_split_slow_nets {cell tag} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set slow [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+)\s+\(VIOLATED\)} $line -> name slack]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    dict set slow [$net getName] $name 1
  }
  set count 0
  dict for {net_name pins} $slow {
    set net [[ord::get_db_block] findNet $net_name]
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found dx dy
    set xs {}
    set ys {}
    set names [dict keys $pins]
    foreach name $names {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set mx [expr {($dx + $cx) / 2.0 / $dbu}]
    set my [expr {($dy + $cy) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $names] -location [list $mx $my] \
      -buffer_name eco_slew_${tag}_$count -net_name eco_slew_${tag}_${count}_net
    incr count
  }
  puts "eco: $tag: [dict size $slow] routed nets with a load pin over its slew limit, $count split halfway"
  return $count
}
