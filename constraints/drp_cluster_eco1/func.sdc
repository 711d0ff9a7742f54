# ============================================================================
# func.sdc : functional mode constraints of the ECO 1 top
# ============================================================================
# Times in ps and loads in fF, the units of the kit's libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 1176.0 [get_ports clk]
# fab_clk falls at its 55% duty limit, which leaves the falling-edge
# samplers of rst_n the least time to the rising-edge handshake.
create_clock -name fab_clk -period 2000.0 -waveform {0.0 1100.0} [get_ports fab_clk]

set_clock_uncertainty -setup 35.3 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]
set_clock_uncertainty -setup 60.0 [get_clocks fab_clk]
set_clock_uncertainty -hold  8.0  [get_clocks fab_clk]

# Scan shift is off in this mode, so the scan muxes and clock gate test
# enables stay on their functional inputs.
set_case_analysis 0 [get_ports scan_en]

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
set reset_inputs     [get_ports {rst_n fab_rst_n}]
set rx_inputs        [get_ports {rx_valid rx_data[*] rx_keep[*] rx_last}]
set rx_outputs       [get_ports {rx_ready}]
set tx_inputs        [get_ports {tx_ready}]
set tx_outputs       [get_ports {tx_valid tx_data[*] tx_keep[*] tx_last tx_error}]
set status_outputs   [get_ports {cfg_error[*]}]
set fabric_scan_in   [get_ports {scan_in[11]}]
set fabric_scan_out  [get_ports {scan_out[11]}]
set core_scan_in     [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                 scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                 scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Fabric ports, fab_clk
# ----------------------------------------------------------------------------
# The fabric takes 900 ps of each 2 ns cycle on both sides of the link, so
# rx and tx are registered at the pocket's edge.
source /opt/signoff/sdc.tcl
set fabric_outside [at_mean_arrival fab_clk]

set fabric_max 900.0
set fabric_min 0.0

set_input_delay  {*}$fabric_outside -max $fabric_max $rx_inputs
set_input_delay  {*}$fabric_outside -min $fabric_min $rx_inputs
set_output_delay {*}$fabric_outside -max $fabric_max $rx_outputs
set_output_delay {*}$fabric_outside -min $fabric_min $rx_outputs

set_input_delay  {*}$fabric_outside -max $fabric_max $tx_inputs
set_input_delay  {*}$fabric_outside -min $fabric_min $tx_inputs
set_output_delay {*}$fabric_outside -max $fabric_max $tx_outputs
set_output_delay {*}$fabric_outside -min $fabric_min $tx_outputs

# ----------------------------------------------------------------------------
# Status and scan ports, clk
# ----------------------------------------------------------------------------
# cfg_error comes from a register in each dispatch node, and the outer
# nodes sit a quarter of the die away from the pins, so half the period is
# left outside.
set core_outside [at_mean_arrival clk]

set status_max 588.0
set status_min 0.0

set_output_delay {*}$core_outside -max $status_max $status_outputs
set_output_delay {*}$core_outside -min $status_min $status_outputs

set scan_max 588.0
set scan_min 0.0

set_input_delay  {*}$core_outside -max $scan_max $core_scan_in
set_input_delay  {*}$core_outside -min $scan_min $core_scan_in
set_output_delay {*}$core_outside -max $scan_max $core_scan_out
set_output_delay {*}$core_outside -min $scan_min $core_scan_out

# ----------------------------------------------------------------------------
# Scan ports of the fabric chain, fab_clk
# ----------------------------------------------------------------------------
# Chain 11 holds the fab_clk flops alone, so its ports are timed on that
# clock, with the same share of the core period outside.
set_input_delay  {*}$fabric_outside -max $scan_max $fabric_scan_in
set_input_delay  {*}$fabric_outside -min $scan_min $fabric_scan_in
set_output_delay {*}$fabric_outside -max $scan_max $fabric_scan_out
set_output_delay {*}$fabric_outside -min $scan_min $fabric_scan_out

# ----------------------------------------------------------------------------
# Asynchronous reset pins
# ----------------------------------------------------------------------------
# Both pins are sampled as data by two-stage synchronizers in each domain.
# The bound keeps a pulse of one period whole on its way to the first
# stages.
set_max_delay 1000.0 -ignore_clock_latency -from $reset_inputs
# The pins have no clock, so there is no hold check to make.
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Crossings between clk and fab_clk
# ----------------------------------------------------------------------------
# The clocks are unrelated. Gray pointers, the reset handshake and the FIFO
# slots that the other side reads are bounded below either period, so that
# no two Gray steps are in flight at once.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]

# The same bound from the fabric side into the core side.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]
