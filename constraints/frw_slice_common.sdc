# ==========================================================================
# frw_slice_common.sdc  Slice clock, derates and port budgets
# ==========================================================================

# The including file sets slice_mode (func, shift or flow) first. Units are
# ps and fF.

# Clock
if {$slice_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 1000
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a single Liberty view, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Scan enable held low in functional mode, where it never toggles
if {$slice_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Timing views for the top are written without the driving cell, because it
# would be counted into every arc of the model.
if {![info exists ::slice_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc slice_port_budget {ports direction min max} {
  upvar outside outside
  if {$direction eq "in"} {
    set_input_delay  {*}$outside -min $min $ports
    set_input_delay  {*}$outside -max $max $ports
  } else {
    set_output_delay {*}$outside -min $min $ports
    set_output_delay {*}$outside -max $max $ports
  }
}

if {$slice_mode eq "shift"} {
  slice_port_budget [all_inputs -no_clocks] in  0 2000
  slice_port_budget [all_outputs]           out 0 2000
} else {
  # Core port, north edge
  slice_port_budget [get_ports {core_valid core_data* core_tag*}] in  -20 550
  slice_port_budget [get_ports core_ready]                        out   0 550

  # Seam and status links, flop to flop between neighbours
  # The sender's link register sits at its pin, so the split favours the
  # receiver, which also carries the hold cells for the -70 ps minimum.
  slice_port_budget [get_ports {seam_in_* stat_in_*}]   in  -70 450
  slice_port_budget [get_ports {seam_out_* stat_out_*}] out   0 750

  # Release, return and superblock ready, south edge
  slice_port_budget [get_ports rel_*]           in  -20 600
  slice_port_budget [get_ports {sb_* ret_*}]    out   0 700

  # Configuration and reset from the top
  slice_port_budget [get_ports cfg_*]           in  -20 700
  slice_port_budget [get_ports rst_n]           in  -20 400

  # Scan chains, timed at speed in capture
  slice_port_budget [get_ports scan_in*]        in  -20 500
  slice_port_budget [get_ports scan_out*]       out   0 500
  slice_port_budget [get_ports scan_en]         in    0 2000
}

# The flow runs one SDC at the functional clock with scan_en free. Scan
# enable settles within one shift cycle, so its paths get the shift period.
if {$slice_mode eq "flow"} {
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9  -hold  -from [get_ports scan_en]
}
