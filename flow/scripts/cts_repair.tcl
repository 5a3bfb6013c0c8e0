# ============================================================================
# cts_repair.tcl : timing repair on the built trees, both corners
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set ::clock_tree_built 1
open_stage $db_dir/4_1_tree.odb

unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay 2.0 -clock clk_core [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
remove_rebuffer_chains
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
repair_timing -hold  -hold_margin  $hold_margin -allow_setup_violations
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 4_2_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_stage_timing cts
