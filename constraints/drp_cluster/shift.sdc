# ============================================================================
# shift.sdc : scan shift mode constraints of the cluster top
# ============================================================================
# Times in ps and loads in fF, the units of the kit's libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 10000.0 [get_ports clk]
create_clock -name fab_clk -period 10000.0 [get_ports fab_clk]

set_clock_uncertainty -setup 300.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0   [get_clocks clk]
set_clock_uncertainty -setup 300.0 [get_clocks fab_clk]
set_clock_uncertainty -hold  8.0   [get_clocks fab_clk]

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
# Every port keeps 4 ns of the 10 ns shift period outside.
source /opt/signoff/sdc.tcl
set fabric_outside [at_mean_arrival fab_clk]

set port_max 4000.0
set port_min 0.0

set_input_delay  {*}$fabric_outside -max $port_max $rx_inputs
set_input_delay  {*}$fabric_outside -min $port_min $rx_inputs
set_output_delay {*}$fabric_outside -max $port_max $rx_outputs
set_output_delay {*}$fabric_outside -min $port_min $rx_outputs

set_input_delay  {*}$fabric_outside -max $port_max $tx_inputs
set_input_delay  {*}$fabric_outside -min $port_min $tx_inputs
set_output_delay {*}$fabric_outside -max $port_max $tx_outputs
set_output_delay {*}$fabric_outside -min $port_min $tx_outputs

# ----------------------------------------------------------------------------
# Status and scan ports, clk
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk]

set_output_delay {*}$core_outside -max $port_max $status_outputs
set_output_delay {*}$core_outside -min $port_min $status_outputs

set_input_delay  {*}$core_outside -max $port_max $core_scan_in
set_input_delay  {*}$core_outside -min $port_min $core_scan_in
set_output_delay {*}$core_outside -max $port_max $core_scan_out
set_output_delay {*}$core_outside -min $port_min $core_scan_out

# ----------------------------------------------------------------------------
# Scan ports of the fabric chain, fab_clk
# ----------------------------------------------------------------------------
# Chain 11 holds the fab_clk flops alone.
set_input_delay  {*}$fabric_outside -max $port_max $fabric_scan_in
set_input_delay  {*}$fabric_outside -min $port_min $fabric_scan_in
set_output_delay {*}$fabric_outside -max $port_max $fabric_scan_out
set_output_delay {*}$fabric_outside -min $port_min $fabric_scan_out

# ----------------------------------------------------------------------------
# Asynchronous reset pins
# ----------------------------------------------------------------------------
# Both pins are asserted asynchronously and sampled by two-stage
# synchronizers in each domain, as in functional mode.
set_max_delay 1000.0 -ignore_clock_latency -from $reset_inputs
# The pins have no clock, so there is no hold check to make.
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Crossings between clk and fab_clk
# ----------------------------------------------------------------------------
# The crossings keep their functional bound, which the layout must meet in
# any case.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]

# The same bound from the fabric side into the core side.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]
