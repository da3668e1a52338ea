# ==========================================================================
# frw_top_shift.sdc  Scan shift mode constraints of frw_top
# ==========================================================================

# ASAP7 Liberty units: times in ps, capacitances in fF

# --------------------------------------------------------------------------
# Clock clk
# --------------------------------------------------------------------------

# scan_en is left free, so the clock gates, the shift paths and the scan
# enable tree are all timed at the shift rate.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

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

# Every port, both edges
set shift_inputs  [get_ports {core*_valid core*_data[*] core*_tag[*] out_ready rst_n scan_en scan_in[*]}]
set shift_outputs [get_ports {core*_ready out_valid out_data[*] out_tag[*] scan_out[*]}]
set_input_delay  {*}$outside -min 0    $shift_inputs
set_input_delay  {*}$outside -max 2000 $shift_inputs
set_output_delay {*}$outside -min 0    $shift_outputs
set_output_delay {*}$outside -max 2000 $shift_outputs
