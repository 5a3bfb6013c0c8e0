# ============================================================================
# global_route_report.tcl : timing and antennas of the global route
# ============================================================================

# Run in a session of its own, from the saved routes. In a trial on R018's
# tree database, whose last incremental route ended with congestion, the
# saved database held no routes, and detailed routing must not start then.
source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set ::clock_tree_built 1
open_stage $db_dir/5_1_grt.odb

if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes, see the congestion reports in $report_dir"
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
report_stage_timing grt
check_antennas -report_file $report_dir/grt_antennas.txt
