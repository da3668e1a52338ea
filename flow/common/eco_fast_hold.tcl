# ==========================================================================
# eco_fast_hold.tcl  Input hold budgets of the ECO stage at the fast corner
# ==========================================================================

# Sourced by the ECO stage of both levels (ECO_EXTRA_SDC in flow/top/top.mk
# and the Makefile) once its constraints and parasitics are read, at the
# slice after its own budgets. Sign-off times
# each corner in a session of its own, so at FF its input budgets count
# from the register nearest the mean clock arrival at FF
# (at_mean_arrival). The ECO stage has SS and FF loaded together, and
# at_mean_arrival then takes the register nearest the mean at both
# corners, which at FF can arrive later than sign-off's. On top trial TP2,
# sign-off read -4.5 ps of hold at FF on out_ready to
# u_output.fifo_count_q[0] (reference u_output.port_q[100]) where the
# stage read +8.0 ps and repaired nothing. Every minimum input delay of
# the session is therefore given again from the register nearest the FF
# mean, and hold takes the earlier of the two launches.

if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}

proc eco_fast_reference {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "eco_fast_hold: no mean arrival of $clock at $corner"
  }
  set mean [dict get $means $corner]
  set best ""
  set best_off 1e9
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} {
      continue
    }
    set off [expr {abs([dict get $rising $name $corner] - $mean)}]
    if {$off < $best_off} {
      set best_off $off
      set best $pin
    }
  }
  if {$best eq ""} {
    error "eco_fast_hold: no register reached by $clock at $corner"
  }
  return $best
}

# The minimum input delays as the session holds them, read back from the
# constraints that it writes
proc eco_min_input_delays {path} {
  write_sdc -no_timestamp $path
  set handle [open $path]
  set delays {}
  set count 0
  while {[gets $handle line] >= 0} {
    if {![string match "set_input_delay *" $line] || [string first " -min" $line] < 0} {
      continue
    }
    if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\].* \[get_ports \{([^\}]+)\}\]$} \
            $line -> value clock port]} {
      close $handle
      error "eco_fast_hold: unread line in $path: $line"
    }
    if {![dict exists $delays $port] || $value < [lindex [dict get $delays $port] 0]} {
      dict set delays $port [list $value $clock]
    }
    incr count
  }
  close $handle
  if {$count == 0} {
    error "eco_fast_hold: no minimum input delay in $path"
  }
  return $delays
}

set fast_reference [eco_fast_reference clk ff]
set fast_delays [eco_min_input_delays $::env(RESULTS_DIR)/5_4_eco_constraints.sdc]
dict for {port entry} $fast_delays {
  lassign $entry value clock
  set_input_delay $value -min -add_delay -clock [get_clocks $clock] \
    -reference_pin $fast_reference [get_ports $port]
}
puts "eco: [dict size $fast_delays] inputs' minimum delays also from\
  [get_full_name $fast_reference] (the register nearest the mean at FF)"
