# ============================================================================
# xfmr_engine_func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 7.042 [get_ports clk_core]

# clk_fabric is clk_core divided by two with aligned rising edges, so its
# waveform falls at one core period and crossings time as one core cycle
create_clock -name clk_fabric -period 14.084 -waveform {0 7.042} [get_ports clk_fabric]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The chip may skew the two clock pins by up to 0.10 ns (integration notes),
# which the block's own tree cannot see, so crossings carry it on top.
set_clock_uncertainty -setup 0.31 -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_clock_uncertainty -setup 0.31 -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_clock_uncertainty -hold  0.15 -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_clock_uncertainty -hold  0.15 -from [get_clocks clk_fabric] -to [get_clocks clk_core]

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

# functional mode holds the scan controls low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Solver links, clk_core
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

set link_inputs  [get_ports -filter "direction == input"  {sv_* sh_* sm_*}]
set link_outputs [get_ports -filter "direction == output" {sv_* sh_* sm_*}]

set_input_delay  {*}$core_clock -max 2.8 $link_inputs
set_input_delay  {*}$core_clock -min 0.0 $link_inputs
set_output_delay {*}$core_clock -max 2.8 $link_outputs
set_output_delay {*}$core_clock -min 0.0 $link_outputs

# ----------------------------------------------------------------------------
# AXI4-Lite slave, clk_fabric
# ----------------------------------------------------------------------------

set fabric_clock [at_mean_arrival clk_fabric]

set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]

set_input_delay  {*}$fabric_clock -max 7.0 $axi_inputs
set_input_delay  {*}$fabric_clock -min 0.0 $axi_inputs
set_output_delay {*}$fabric_clock -max 7.0 $axi_outputs
set_output_delay {*}$fabric_clock -min 0.0 $axi_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 6 shift on clk_core and chain 7 on clk_fabric. The ports
# carry no functional data, so they get half a core period either way.
set_input_delay  {*}$core_clock   -max 3.5 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_clock   -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_clock   -max 3.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock   -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$fabric_clock -max 3.5 [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_clock -max 3.5 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset is asynchronous and passes a two-stage synchronizer in its own
# domain before any logic sees it. The input delay only anchors the path.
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
