# ============================================================================
# xfmr_engine_shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# the tester drives both clock ports at 20 MHz in phase
create_clock -name clk_core   -period 50.0 [get_ports clk_core]
create_clock -name clk_fabric -period 50.0 [get_ports clk_fabric]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# shift mode: test mode on, every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_fabric]

set core_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_in  [get_ports {scan_in[7]}]
set fabric_scan_out [get_ports {scan_out[7]}]

set_input_delay  {*}$core_clock   -max 10.0 $core_scan_in
set_input_delay  {*}$core_clock   -min 0.0  $core_scan_in
set_output_delay {*}$core_clock   -max 10.0 $core_scan_out
set_output_delay {*}$core_clock   -min 0.0  $core_scan_out
set_input_delay  {*}$fabric_clock -max 10.0 $fabric_scan_in
set_input_delay  {*}$fabric_clock -min 0.0  $fabric_scan_in
set_output_delay {*}$fabric_clock -max 10.0 $fabric_scan_out
set_output_delay {*}$fabric_clock -min 0.0  $fabric_scan_out

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# the solver and the AXI master stay connected while the chains shift
set link_inputs  [get_ports -filter "direction == input"  {sv_* sh_* sm_*}]
set link_outputs [get_ports -filter "direction == output" {sv_* sh_* sm_*}]
set axi_inputs   [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs  [get_ports -filter "direction == output" s_axi_*]

set_input_delay  {*}$core_clock   -max 2.8 $link_inputs
set_input_delay  {*}$core_clock   -min 0.0 $link_inputs
set_output_delay {*}$core_clock   -max 2.8 $link_outputs
set_output_delay {*}$core_clock   -min 0.0 $link_outputs
set_input_delay  {*}$fabric_clock -max 7.0 $axi_inputs
set_input_delay  {*}$fabric_clock -min 0.0 $axi_inputs
set_output_delay {*}$fabric_clock -max 7.0 $axi_outputs
set_output_delay {*}$fabric_clock -min 0.0 $axi_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# As in functional mode, the reset pins are asynchronous and pass the
# synchronizers. The input delay only anchors the path.
set_input_delay {*}$core_clock   0.0 [get_ports rst_core_n]
set_input_delay {*}$fabric_clock 0.0 [get_ports rst_fabric_n]

# reset pin to its first synchronizer stage, within one core period
set_max_delay 7.042 -ignore_clock_latency -from [get_ports rst_core_n]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports rst_core_n]

# reset pin to its first synchronizer stage, within one core period
set_max_delay 7.042 -ignore_clock_latency -from [get_ports rst_fabric_n]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports rst_fabric_n]
