# ==========================================================================
# flat_setup.tcl  Both levels read flat, for the flat sessions
# ==========================================================================

# Sourced by flat_timing.tcl and clock_levels.tcl, which scripts/flat_timing.sh
# runs with the inputs in FLAT_* variables. One mode and one corner a
# session, because with two corners loaded a clock's latency mixes them.
# Times are in ps.

set start_ms [clock milliseconds]
set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set out_dir  $::env(FLAT_OUT)
set slices   {0 1 2 3 4 5 6 7}
set failures [dict create]
set failed_targets 0
file mkdir $out_dir

# Lines and targets of the functional mode carry the corner alone, those of
# another mode its name too (shift_ss)
set label [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]

proc flat {key value} {
  puts [format "FLAT %s %-28s %s" $::label $key $value]
}

proc flat_error {message} {
  puts "FLAT ERROR $message"
  exit 2
}

# Lower and upper limits: a figure must be at least or at most its limit.
# A failed target counts against each summary line named in lines. Times
# are judged before they are rounded for the line, so that -0.04 ps fails.
proc target {lines key figure limit sense} {
  set shown $figure
  if {$figure ne "none" && [string match *_ps $key]} {
    set shown [ps $figure]
  }
  if {$figure eq "none"} {
    set verdict FAIL
  } elseif {$sense eq "min"} {
    set verdict [expr {$figure >= $limit ? "PASS" : "FAIL"}]
  } else {
    set verdict [expr {$figure <= $limit ? "PASS" : "FAIL"}]
  }
  if {$verdict eq "FAIL"} {
    incr ::failed_targets
    foreach line $lines {
      dict incr ::failures $line
    }
  }
  puts "TARGET flat_${::label}_$key $shown $limit $verdict"
}

proc line_result {line} {
  return [expr {[dict exists $::failures $line] ? "FAIL" : "PASS"}]
}

proc ps {value} {
  return [format "%.1f" $value]
}

proc elapsed {phase} {
  flat elapsed_${phase}_s [expr {([clock milliseconds] - $::start_ms) / 1000}]
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

foreach variable {FLAT_SLICE_NETLIST FLAT_TOP_NETLIST FLAT_SDC} {
  if {![file readable $::env($variable)]} {
    flat_error "$variable: no file $::env($variable)"
  }
}
set spef_read [expr {$::env(FLAT_SLICE_SPEF) ne "" || $::env(FLAT_TOP_SPEF) ne ""}]
if {$spef_read} {
  foreach variable {FLAT_SLICE_SPEF FLAT_TOP_SPEF} {
    if {![file readable $::env($variable)]} {
      flat_error "$variable: no file '$::env($variable)'"
    }
  }
}

foreach library $::env(FLAT_LIBS) {
  if {![file readable $library]} {
    flat_error "no Liberty file $library"
  }
  if {[catch {read_liberty $library} message]} {
    flat_error "$library does not read: $message"
  }
}

# The top netlist instantiates frw_slice, which the slice netlist defines,
# so the link gives one hierarchy with eight copies of the slice.
foreach variable {FLAT_SLICE_NETLIST FLAT_TOP_NETLIST} {
  if {[catch {read_verilog $::env($variable)} message]} {
    flat_error "$variable: $::env($variable) does not read: $message"
  }
}
if {[catch {link_design frw_top} message]} {
  flat_error "frw_top does not link: $message"
}
elapsed link

# --------------------------------------------------------------------------
# Slice copies and their connections
# --------------------------------------------------------------------------

foreach k $slices {
  set copy [get_cells -quiet u_slice_$k]
  if {[llength $copy] == 0} {
    flat_error "the top netlist has no instance u_slice_$k"
  }
  if {![get_property $copy is_hierarchical]} {
    flat_error "u_slice_$k is a black box: frw_slice is not defined by $::env(FLAT_SLICE_NETLIST)"
  }
}
set copies [get_cells -quiet -filter "ref_name == frw_slice" *]
if {[llength $copies] != [llength $slices]} {
  flat_error "the top holds [llength $copies] copies of frw_slice, not [llength $slices]"
}

# A pin that the top leaves open, or connects with a bus of another width,
# has no net outside the copy. Only the seam output of slice 0 and the
# status output of slice 7 have no partner.
set open_pins {}
foreach k $slices {
  foreach pin [get_pins u_slice_$k/*] {
    set name [get_full_name $pin]
    if {[$pin net] ne "NULL"} {
      continue
    }
    if {[string match u_slice_0/seam_out_* $name] || [string match u_slice_7/stat_out_* $name]} {
      continue
    }
    lappend open_pins $name
  }
}
flat slice_pins_open [llength $open_pins]
foreach pin [lrange $open_pins 0 19] {
  puts "FLAT $label open_pin $pin"
}

# Leaf instances without a Liberty cell time as nothing
set black_boxes 0
foreach instance [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *] {
  if {[get_property $instance liberty_cell] eq "NULL"} {
    incr black_boxes
    if {$black_boxes <= 20} {
      puts "FLAT $label black_box [get_full_name $instance] ([get_property $instance ref_name])"
    }
  }
}
flat black_boxes $black_boxes

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The slice SPEF names nets from the slice's own top, so each copy reads it
# under its instance path. Nets that cross a slice edge are joined at the
# slice pin, but only with the top's SPEF read first. Read after a slice's,
# it replaces the inner part of every crossing net.
if {$spef_read} {
  set spefs [list {} $::env(FLAT_TOP_SPEF)]
  foreach k $slices {
    lappend spefs u_slice_$k $::env(FLAT_SLICE_SPEF)
  }
  foreach {path spef} $spefs {
    set arguments [expr {$path eq "" ? {} : [list -path $path]}]
    if {[catch {read_spef {*}$arguments $spef} message]} {
      flat_error "$spef does not read: $message"
    }
  }
  elapsed spef
} else {
  puts "FLAT $label ##########################################################"
  puts "FLAT $label NO SPEF READ: wires have no resistance or capacitance,"
  puts "FLAT $label so every figure below is an estimate without parasitics."
  puts "FLAT $label ##########################################################"
  set unannotated none
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The SDC of either mode places its port budgets at the mean clock arrival
# once the tree is built.
set ideal [expr {$::env(FLAT_IDEAL_CLOCKS) eq "1"}]
set ::clock_tree_built [expr {!$ideal}]
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  flat_error "$::env(FLAT_SDC) does not read: $message"
}
if {$ideal} {
  puts "FLAT $label IDEAL CLOCKS: no clock tree is timed, so the clock figures are empty"
} else {
  set_propagated_clock [all_clocks]
}

# Uncertainty and 5% on-chip variation, as the sign-off limits ask, whatever
# the SDC says. The SDC keeps its wider derate on the single-view SRAMs.
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Every driver with a load must see its whole net, across the slice edges
# too. A driver without loads, such as an input of a scan chain that is not
# stitched yet, has no wire to extract.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set iterator [$pin connected_pin_iterator]
  set loads 0
  while {[$iterator has_next]} {
    if {[[$iterator next] is_load]} {
      incr loads
    }
  }
  $iterator finish
  return $loads
}

if {$spef_read} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  set partial_line [lsearch $annotation "Found * partially*"]
  regexp {Found (\d+) partially} [lindex $annotation $partial_line] -> partial
  set unannotated 0
  foreach line [lrange $annotation 1 [expr {$partial_line - 1}]] {
    set driver [string trim $line]
    if {$driver eq ""} {
      continue
    }
    if {[loaded $driver] == 0} {
      puts "FLAT $label unannotated_unloaded $driver"
      continue
    }
    incr unannotated
    if {$unannotated <= 10} {
      puts "FLAT $label unannotated $driver"
    }
  }
  flat unannotated_drivers $unannotated
  flat partially_annotated $partial
  set shown 0
  foreach line [lrange $annotation [expr {$partial_line + 1}] end] {
    if {[string match " *" $line] && ![string match "  *" $line] && [incr shown] <= 10} {
      puts "FLAT $label partially_annotated_driver [string trim $line]"
    }
  }
}

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# Timing without parasitics or with ideal clocks is no sign-off figure, so
# those runs report their figures but fail the targets.
proc signed {value} {
  if {$value eq "none" || !$::spef_read} {
    return none
  }
  return $value
}

proc clocked {value} {
  if {$::ideal} {
    return none
  }
  return [signed $value]
}

proc basis {} {
  return "[expr {$::spef_read ? "spef" : "no_spef"}],[expr {$::ideal ? "ideal" : "propagated"}]"
}

# --------------------------------------------------------------------------
# Integrity of the flat design
# --------------------------------------------------------------------------

# A figure of a design that is read incompletely is no figure, so these
# fail every summary line of the session.
proc integrity_targets {lines} {
  if {$::spef_read} {
    target $lines unannotated_drivers $::unannotated 0 max
    target $lines partially_annotated $::partial 0 max
  } else {
    target $lines unannotated_drivers none 0 max
    target $lines partially_annotated none 0 max
  }
  target $lines slice_pins_open [llength $::open_pins] 0 max
  target $lines black_boxes $::black_boxes 0 max
}
