# ============================================================================
# settings.tcl : physical design settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Paths and views
# ----------------------------------------------------------------------------

set project_dir  $::env(PROJECT_DIR)
set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set synth_dir    $build_dir/results/ihp-sg13g2/xfmr_engine/base
set db_dir       $build_dir/db
set report_dir   $build_dir/reports

set sram_master  RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set liberty(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set liberty(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]

set func_sdc     $project_dir/constraints/xfmr_engine_func.sdc
set dont_use     {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization    0.53
set aspect_ratio   1.4
set notch_fraction 0.5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set sram_margin    10.0
set sram_channel   130.0
set sram_halo      10.0

# instance, column (left or right), row from its edge, orientation
set sram_plan {
  u_coef_a0.u_macro  left   top-0     R0
  u_coef_a1.u_macro  right  top-0     R0
  u_coef_b0.u_macro  left   top-1     MX
  u_coef_b1.u_macro  right  top-1     MX
  u_state0.u_macro   left   bottom-0  MX
  u_state1.u_macro   left   bottom-1  R0
  u_mag0.u_macro     left   bottom-2  MX
  u_mag1.u_macro     left   bottom-3  R0
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_order_file $project_dir/flow/pin_order.txt
set pin_width      0.20
set pin_depth      1.00

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.44
set top1_width        2.2
set top1_pitch        75.6
set top1_offset       13.6
set sram_strap_width  2.0
set sram_strap_pitch  28.0
set sram_strap_offset 6.0

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

set signal_layers Metal2-Metal5
set place_density 0.60

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# chain ports and their clock domain; chains 0 to 6 share the core flops
set scan_chains {
  0 clk_core  1 clk_core  2 clk_core  3 clk_core
  4 clk_core  5 clk_core  6 clk_core  7 clk_fabric
}
set scan_first_stages {u_core_reset.sync1 u_fabric_reset.sync1}
