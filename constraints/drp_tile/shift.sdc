# ============================================================================
# shift.sdc : scan shift mode constraints of the tile
# ============================================================================
# Times in ps and loads in fF, the units of the kit's libraries.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000.0 [get_ports clk]
set_clock_uncertainty -setup 300.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0   [get_clocks clk]

# Scan shift is on in this mode, so every flop takes its scan input and
# every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set control_inputs  [get_ports {rst_n clk_en}]
set control_outputs [get_ports {busy cfg_error}]
set link_in_inputs  [get_ports {in_valid in_data[*] in_keep[*] in_last in_cfg}]
set link_in_outputs [get_ports {in_ready}]
set link_out_inputs [get_ports {out_ready}]
set link_out_outputs [get_ports {out_valid out_data[*] out_keep[*] out_last out_error}]
set scan_inputs     [get_ports {scan_in[*]}]
set scan_outputs    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Half of the shift period is left to each side of the boundary. The hold
# budget is the functional one.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set input_max  5000.0
set output_max 5000.0
set hold_min   -40.0

# control
set_input_delay  {*}$outside -max $input_max  $control_inputs
set_input_delay  {*}$outside -min $hold_min   $control_inputs
set_output_delay {*}$outside -max $output_max $control_outputs
set_output_delay {*}$outside -min $hold_min   $control_outputs

# input link
set_input_delay  {*}$outside -max $input_max  $link_in_inputs
set_input_delay  {*}$outside -min $hold_min   $link_in_inputs
set_output_delay {*}$outside -max $output_max $link_in_outputs
set_output_delay {*}$outside -min $hold_min   $link_in_outputs

# output link
set_input_delay  {*}$outside -max $input_max  $link_out_inputs
set_input_delay  {*}$outside -min $hold_min   $link_out_inputs
set_output_delay {*}$outside -max $output_max $link_out_outputs
set_output_delay {*}$outside -min $hold_min   $link_out_outputs

# scan
set_input_delay  {*}$outside -max $input_max  $scan_inputs
set_input_delay  {*}$outside -min $hold_min   $scan_inputs
set_output_delay {*}$outside -max $output_max $scan_outputs
set_output_delay {*}$outside -min $hold_min   $scan_outputs
