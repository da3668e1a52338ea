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

