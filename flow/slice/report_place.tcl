# ==========================================================================
# report_place.tcl  Placed slice timing, congestion and picture
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

# Timing summary
puts "\n=== Slack, worst corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Worst setup paths at SS and hold paths at FF
report_checks -path_delay max -scenes ss -group_path_count 40 -endpoint_path_count 1 \
  -format end > $reports/place_setup_ss.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock_expanded > $reports/place_setup_ss_paths.txt
report_checks -path_delay max -scenes ss -from [all_registers] -to [all_registers] \
  -group_path_count 40 -endpoint_path_count 1 -format end > $reports/place_setup_ss_internal.txt
report_checks -path_delay min -scenes ff -group_path_count 40 -endpoint_path_count 1 \
  -format end > $reports/place_hold_ff.txt
report_checks -path_delay max -scenes ff -group_path_count 1 -format end > $reports/place_setup_ff.txt
report_checks -path_delay min -scenes ss -group_path_count 1 -format end > $reports/place_hold_ss.txt
foreach file {place_setup_ss.txt place_setup_ss_internal.txt place_setup_ff.txt place_hold_ss.txt place_hold_ff.txt} {
  puts "\n=== $file"
  puts [exec head -40 $reports/$file]
}

# Area and cells by threshold voltage
puts "\n=== Area"
report_design_area
set counts [dict create]
set flops 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[$master isSequential]} {
    incr flops
  }
  regexp {_ASAP7_75t_(\w+)$} $name -> flavour
  dict incr counts $flavour
}
set row_area 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
puts [format "standard cells %.0f um2 in %.0f um2 of rows, %.1f%%" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $row_area}]]
puts "cells $cells, sequential $flops"
dict for {flavour count} $counts {
  puts [format "  %-4s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# Congestion from a global route of the placed cells
puts "\n=== Global route congestion"
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $reports/place_congestion.rpt

# Picture, with the supply straps taken out of this session so the cells show
foreach net {VDD VSS} {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -resolution 0.08 $reports/place.png
