# ==========================================================================
# eco_route.tcl  Detailed routing of the ECO stage, one attempt a session
# ==========================================================================

# Reads the database that eco.tcl wrote after its global route, so that
# every attempt starts from the same wires. A pin that finds no access
# point among the kept wires stops the router (DRT-1231, seen on the scan
# enable pins of two gather samples in slice run S15, whose cells and nets
# the repair had not changed). The pins are then added to
# 5_4_eco_no_access.txt and the session stops; the next attempt clears the
# nets of each listed pin's cell and of the cells around it before routing.
# Clearing them and routing again in the same session did not serve: slice
# run S15's third call in one session ended at 9,709 markers, shorts and
# end-of-line keep-outs against the wires of the stopped calls.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc
source $::env(PROJECT_ROOT)/flow/common/eco_lib.tcl
set block [ord::get_db_block]

foreach {name value} {ECO_NEIGHBOUR_UM 1.0 ECO_ATTEMPT 1} {
  if {![env_var_exists_and_non_empty $name]} {
    set ::env($name) $value
  }
}
set reach [expr {int($::env(ECO_NEIGHBOUR_UM) * [$block getDbUnitsPerMicron])}]
set listed $::env(REPORTS_DIR)/5_4_eco_no_access.txt
set pins {}
if {[file exists $listed]} {
  set handle [open $listed]
  set pins [split [string trim [read $handle]] \n]
  close $handle
}
# The last attempt (ECO_ROUTE_ATTEMPTS), or any with ECO_CLEAR_ALL set,
# lays every net again from the global routes that eco.tcl kept or made,
# so that no kept wire is left to block a pin. In slice run S16 the second
# attempt, with the nets around the first listed pin cleared, went past it
# and stopped on the second pin of run S15 in the router's third round,
# where a kept net was ripped up beside it.
set clear_all [expr {([env_var_exists_and_non_empty ECO_CLEAR_ALL] && $::env(ECO_CLEAR_ALL))
  || ([env_var_exists_and_non_empty ECO_ROUTE_ATTEMPTS] && $::env(ECO_ATTEMPT) >= $::env(ECO_ROUTE_ATTEMPTS))}]
if {$clear_all} {
  set count 0
  foreach net [$block getNets] {
    incr count [eco_clear $net]
  }
  puts "eco: attempt $::env(ECO_ATTEMPT), every net cleared ($count more wires)"
  set pins {}
}
set count 0
foreach pin $pins {
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no instance for the listed pin $pin"
  }
  incr count [eco_clear_around $inst $reach]
}
puts "eco: attempt $::env(ECO_ATTEMPT), [llength $pins] listed pins, $count more nets cleared around them"

set drt_log $::env(LOG_DIR)/5_4_eco_drt_$::env(ECO_ATTEMPT).log
if {[catch {tee -file $drt_log [list detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
              -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]} message]} {
  set handle [open $drt_log]
  set text [read $handle]
  close $handle
  set found [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]
  # A net that the router leaves open (DRT-0206, top run T20's first
  # attempt: the driver of net9041 not reached, with the net's other pins
  # routed among kept wires) lists the pins that it names, and the next
  # attempt clears around their cells as for a pin without access.
  foreach {match inst term} [regexp -all -inline {INSTTERM: \(INST/CELL/TERM/NET\) (\S+) \S+ (\S+) \S+} $text] {
    lappend found $inst/$term
  }
  if {[llength $found] > 0} {
    set handle [open $listed a]
    puts $handle [join $found \n]
    close $handle
  }
  error "eco: attempt $::env(ECO_ATTEMPT): detailed route stopped ([llength $found] pins listed): $message"
}
# Fill, extraction and the final figures follow in eco_fill.tcl, in a
# session of its own: with the repair's timing graph and parasitics
# loaded, placing the slice's 45,000 fill cells ran for over 25 minutes
# (slice run S13, first try), where the flow's own fill step takes 13 s.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
