# ==========================================================================
# frw_top_func.sdc  Functional mode constraints of frw_top
# ==========================================================================

# ASAP7 Liberty units: times in ps, capacitances in fF

# --------------------------------------------------------------------------
# Clock clk
# --------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Scan shift is timed in its own mode, so scan_en is held at its functional
# value here and the clock gates pass their functional enables.
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Port drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The kit's SRAMs have a single Liberty view, so they take twice the derate.
# They appear only where the slices are read flat.
set single_view_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32}]
if {[llength $single_view_cells] > 0} {
  set_timing_derate -early -cell_delay 0.90 $single_view_cells
  set_timing_derate -late  -cell_delay 1.10 $single_view_cells
}

# --------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Core ports, north edge
set core_inputs  [get_ports {core*_valid core*_data[*] core*_tag[*]}]
set core_outputs [get_ports {core*_ready}]
set_input_delay  {*}$outside -min 0   $core_inputs
set_input_delay  {*}$outside -max 450 $core_inputs
set_output_delay {*}$outside -min 0   $core_outputs
set_output_delay {*}$outside -max 450 $core_outputs

# Frame-store compressor port, south edge
set out_inputs  [get_ports {out_ready}]
set out_outputs [get_ports {out_valid out_data[*] out_tag[*]}]
set_input_delay  {*}$outside -min 0   $out_inputs
set_input_delay  {*}$outside -max 400 $out_inputs
set_output_delay {*}$outside -min 0   $out_outputs
set_output_delay {*}$outside -max 400 $out_outputs

# Reset and scan ports, south edge
set test_inputs  [get_ports {rst_n scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -min 0   $test_inputs
set_input_delay  {*}$outside -max 500 $test_inputs
set_output_delay {*}$outside -min 0   $test_outputs
set_output_delay {*}$outside -max 500 $test_outputs
