# ==========================================================================
# abstract.tcl  Slice LEF and Liberty view for one corner and mode
# ==========================================================================

# One corner a session: with several loaded, every view would get the slow
# corner's clock to output.

# Supply straps of the LEF abstract in pieces
# --------------------------------------------------------------------------
# The top's static IR analysis draws a hardened block's current at the
# centre of each of its supply pin shapes. Written whole, each of the
# slice's 177 um M5 straps took its share of the slice's current at its
# middle, where the slice's rails in fact meet it every 0.54 um along its
# length: top run T19 read 29.8 mV (4.26%) on VSS at the strap middles
# against about 8 mV at the top's own cells, and 0.97% on VDD and 1.12% on
# VSS with the straps given as pieces of 5.4 um (the slice's strap pitch)
# on the same database. The pieces abut, so the metal that the abstract
# describes is the same.
proc lef_split_supply_straps {path piece} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set edited {}
  set pin ""
  set layer ""
  set pieces 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    }
    if {$pin in {VDD VSS} && $layer eq "M5"
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        && $y1 - $y0 >= 2 * $piece} {
      set count [expr {int(($y1 - $y0) / $piece)}]
      for {set index 0} {$index < $count} {incr index} {
        set bottom [expr {$y0 + ($y1 - $y0) * $index / $count}]
        set top [expr {$index == $count - 1 ? $y1 : $y0 + ($y1 - $y0) * ($index + 1) / $count}]
        lappend edited [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 $bottom $x1 $top]
        incr pieces
      }
      continue
    }
    lappend edited $line
  }
  if {$pieces == 0} {
    error "abstract: no supply strap split in $path"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $edited "\n"]
  close $handle
  puts "abstract: supply straps written as $pieces pieces of about $piece um"
}
set corner $::env(SLICE_VIEW_CORNER)
set mode $::env(SLICE_VIEW_MODE)
set views $::env(SLICE_VIEW_DIR)
file mkdir $views

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set view_db $::env(SLICE_VIEW_DB)
read_db $::env(RESULTS_DIR)/$view_db
set routed [expr {$view_db eq "6_final.odb"}]
set tree_built [expr {$view_db ne "3_place.odb"}]

# The driving cell would be counted into every arc of the model.
set ::slice_views 1
if {$tree_built} {
  set ::clock_tree_built 1
}
# The functional view is timed with scan_en held at 0, so that no scan
# path stands in it as a functional arc.
read_sdc $::env(PROJECT_ROOT)/constraints/frw_slice_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# The routed slice is extracted with the kit's rules, the others estimated.
if {$routed} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # The extraction is not annotated until it is read back, and without it
  # every arc of the view leaves out the wires.
  set spef [file join $views frw_slice_${mode}_$corner.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}

# A scan flop captures SI only with scan_en at 1. The case analysis on
# scan_en leaves the SI setup and hold checks in place, since the cells'
# checks carry no condition, so the functional view takes them out here.
if {$mode eq "func"} {
  set_disable_timing -from CLK -to SI [get_lib_cells */SDF*]
}

set_clock_latency -source 0 [all_clocks]
set view_name [expr {$mode eq "func" ? "frw_slice_$corner" : "frw_slice_${mode}_$corner"}]
set view_lib $views/$view_name.lib
write_timing_model -library_name $view_name $view_lib

# Clock tree path
# The model takes its clock tree path from the earliest and the latest
# clock sink, and the earliest are the clock gates' inputs and the SRAMs,
# which launch and capture nothing at the pins. The path is set to the span
# of the registers at the ports instead, which otherwise reads about 80 ps
# early for hold at the top. Reset and scan pins reach every register and
# are left out.
set port_groups {core_* seam_* stat_* rel_* sb_* ret_* cfg_*}
set port_cells [concat \
  [get_fanin -to [get_ports -filter "direction == output" $port_groups] -flat -only_cells -startpoints_only] \
  [get_fanout -from [get_ports -filter "direction == input" $port_groups] -flat -only_cells -endpoints_only]]
set early {}
set late {}
foreach cell $port_cells {
  foreach pin [get_pins -quiet [list [get_full_name $cell]/CLK [get_full_name $cell]/clk]] {
    lappend early [expr {[get_property $pin arrival_min_rise] * [sta::unit_scale time] / 1e-12}]
    lappend late [expr {[get_property $pin arrival_max_rise] * [sta::unit_scale time] / 1e-12}]
  }
}
if {[llength $early] == 0} {
  error "abstract: no register clock pin at the ports"
}
set early [format %.5f [tcl::mathfunc::min {*}$early]]
set late [format %.5f [tcl::mathfunc::max {*}$late]]
set handle [open $view_lib]
set lines [split [read $handle] "\n"]
close $handle
set value ""
set remaining 0
set replaced 0
set edited {}
foreach line $lines {
  if {[string match "*timing_type : min_clock_tree_path;*" $line]} {
    set value $early
    set remaining 2
  } elseif {[string match "*timing_type : max_clock_tree_path;*" $line]} {
    set value $late
    set remaining 2
  } elseif {$remaining > 0 && [regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail]} {
    set line "$head$value$tail"
    incr remaining -1
    incr replaced
  }
  lappend edited $line
}
if {$replaced != 4} {
  error "abstract: $replaced clock tree path values replaced in $view_lib, not 4"
}
set handle [open $view_lib w]
puts -nonewline $handle [join $edited "\n"]
close $handle
puts "abstract: clock tree path of the port registers $early to $late ps"
if {$corner eq "ss" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/frw_slice.lef
  lef_split_supply_straps $views/frw_slice.lef 5.4
}
