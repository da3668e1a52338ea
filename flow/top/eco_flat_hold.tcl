# ==========================================================================
# eco_flat_hold.tcl  Input hold budgets from the flat design's reference
# ==========================================================================

# Sourced by the top's ECO stage after eco_fast_hold.tcl, whose reference
# register (fast_reference) and minimum input delays (fast_delays) it
# takes. The top's inputs count from the register nearest the mean clock
# arrival, and at the top that mean is the top's own registers'. Read flat,
# the slices' 64,096 registers make the mean, and at FF they stood 16.4 ps
# before the top's (run T24 with run S32's slice: 385.9 against 402.3 ps),
# so the flat run read -8.0 ps of hold on out_ready to
# u_output.port_q[172] where the top's sign-off read +6.2 ps. The minimum
# input delays are therefore also given from the slices' mean at FF, each
# slice's clock pin plus the slice's mean latency from its view.

if {[info commands slice_latency] eq ""} {
  source $::env(PROJECT_ROOT)/flow/top/clock_lib.tcl
}

proc flat_arrival {pin corner} {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising clk $corner]} {
    error "eco_flat_hold: no arrival of clk at [get_full_name $pin] at $corner"
  }
  return [expr {[sta::time_sta_ui [dict get $rising clk $corner]]}]
}

set flat_latency [slice_latency frw_slice clk ff]
if {$flat_latency <= 0} {
  error "eco_flat_hold: no clock latency in the slice's FF view"
}
set flat_pins {}
foreach cell [get_cells -quiet -filter "ref_name == frw_slice"] {
  lappend flat_pins [get_pins "[get_full_name $cell]/clk"]
}
if {[llength $flat_pins] == 0} {
  error "eco_flat_hold: no slice clock pin"
}
set flat_sum 0.0
foreach pin $flat_pins {
  set flat_sum [expr {$flat_sum + [flat_arrival $pin ff]}]
}
set flat_mean [expr {$flat_sum / [llength $flat_pins] + $flat_latency}]
set flat_offset [expr {[flat_arrival $fast_reference ff] - $flat_mean}]
puts [format "eco: slices' mean at FF %.1f ps (latency %.1f ps), %s at %.1f ps" \
  $flat_mean $flat_latency [get_full_name $fast_reference] [flat_arrival $fast_reference ff]]

if {$flat_offset > 0} {
  dict for {port entry} $fast_delays {
    lassign $entry value clock
    set_input_delay [expr {$value - $flat_offset}] -min -add_delay -clock [get_clocks $clock] \
      -reference_pin $fast_reference [get_ports $port]
  }
  puts [format "eco: %d inputs' minimum delays %.1f ps earlier, from the slices' mean at FF" \
    [dict size $fast_delays] $flat_offset]
}
