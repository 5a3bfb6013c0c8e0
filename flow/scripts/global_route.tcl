# ============================================================================
# global_route.tcl : global route, repair on routed parasitics, antennas, fill
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set ::clock_tree_built 1
open_stage $db_dir/4_2_cts.odb

unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay 2.0 -clock clk_core [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Metal2 carries the cell pins, so it is kept freest. These capacity
# reductions are set here and not before placement, where the placer would
# read them as congestion and spread cells.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Overflow left after the maze iterations is reported, not fatal, so that
# a dirty pass still reaches detailed routing and GDS
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $report_dir/route_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

# Slew and capacitance first, with the cells legalized and their nets
# routed again, then setup and hold on the routed estimate. The resizer
# times its own changes on placement estimates; the routes of the changed
# nets follow once, after legalization. No wire length limit here: the
# placement and tree repairs have cut the long nets already, and on routed
# lengths a limit of 400 um found 942 long wires in R019, whose 1,961
# buffers took an hour and left the incremental routes congested.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin $cap_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/route_congestion_design.rpt

# Setup repair on the fitted global-route estimate may buffer as well as
# size. On R032's tree database it placed 58 buffers in a 20-minute stage
# and raised the worst endpoint at the start of detailed routing from
# -0.488 to -0.427 ns.
estimate_parasitics -global_routing
puts [format "setup WNS before repair, slow: %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -max_passes $route_setup_passes
puts [format "setup WNS after repair, slow: %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/route_congestion_repair.rpt
global_connect

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -iterations 5 -ratio_margin 20
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only, placed ahead of detailed routing
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 5_1_grt
write_guides $db_dir/5_1_grt.guide
