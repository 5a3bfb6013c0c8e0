# ============================================================================
# detail_place.tcl : electrical repair, legal placement and placed timing
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_stage $db_dir/3_2_scan.odb

# The flow times scan_en and test_mode as data, so that repair buffers their
# nets (over 7,000 scan enables, the reset bypass and the SRAM enable gates)
# and hold repair later sees the shift paths. Under case analysis the resizer
# leaves a constant net alone. Sign-off holds both per mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay 2.0 -clock clk_core [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------

# SRAM inputs allow 0.6 ns of slew, which placement estimates only roughly
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin $cap_margin -max_wire_length $max_wire_length
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_3_place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# timing as the func mode is signed off
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

report_design_area
report_stage_timing place

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

set ::picture_dir $report_dir
gui::show "source $project_dir/flow/scripts/pictures.tcl" false
