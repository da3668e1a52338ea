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
