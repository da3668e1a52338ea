# ==========================================================================
# report_place.tcl  Placed timing, congestion and pictures of frw_top
# ==========================================================================

# Run through the flow's 'run' target, so that its variables are set
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The project's constraints, read afresh so that the mode can be chosen
set mode [expr {[info exists ::env(TOP_MODE)] ? $::env(TOP_MODE) : "func"}]
read_sdc $::env(PROJECT_ROOT)/constraints/frw_top_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report_dir $::env(REPORTS_DIR)
set stem $report_dir/3_top_$mode

# --------------------------------------------------------------------------
# Timing at SS and FF
# --------------------------------------------------------------------------

set stream [open $stem.summary w]
foreach corner {ss ff} {
  puts $stream [format "%-3s setup WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max]]
  puts $stream [format "%-3s hold  WNS %8.1f ps  (ideal clocks)" $corner \
    [sta::worst_slack -scene $corner -min]]
}
close $stream

# Paths by kind: top logic and ports, into the slices, out of them, and the
# links between them
set slice_cells [get_cells u_slice_?]
group_path -name slice_links -from $slice_cells -to $slice_cells
group_path -name into_slices -to $slice_cells
group_path -name from_slices -from $slice_cells

report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 > $stem.ss_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 > $stem.ff_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.rpt

# Worst endpoints, one line each
set stream [open $stem.endpoints w]
foreach group {clk slice_links into_slices from_slices} {
  foreach path [find_timing_paths -path_delay max -scenes ss -path_group $group \
                  -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    puts $stream [format "%-12s %8.1f  %-60s %s" $group [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $stream

# --------------------------------------------------------------------------
# Area
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set stream [open $stem.area.rpt w]
puts $stream [format "cells %d (%.0f um2), taps %d, slices %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cells $cell_area $taps $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $stream

if {$mode ne "func"} {
  exit
}

# --------------------------------------------------------------------------
# Congestion, from a global route that is not kept
# --------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $report_dir/3_top_congestion.rpt \
  -verbose

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

if {[ord::openroad_gui_compiled]} {
  gui::show "source $::env(PROJECT_ROOT)/flow/top/pictures.tcl" false
}
