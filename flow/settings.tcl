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

# wire capacitance against nominal, as sign-off extracts each corner
set rc_factors   {slow 1.12 fast 0.88}

# Nominal wire capacitance per routing layer (pF/um) for the global-route
# estimate, in place of the platform's figures (Metal2 to Metal5: 1.691,
# 1.828, 1.665 and 0.857 x 1e-4). A least-squares fit of the estimate's own
# layer lengths to the extracted capacitance of the routed nets gave these
# (flow/rc_calibration.py on R030's global-route and routed databases; its
# table is in runs/R030_rc_calibration.txt). Metal5 extracts at about twice
# the platform figure, and each pin's stub to its global-route cell centre
# makes the short nets longer on the estimate than on the routes; with the
# platform figures the estimate read nets under 10 um at 2.1 times their
# extracted capacitance and nets over 800 um at 0.76 times. The placement
# estimate and the clock-tree figures keep the platform's wire values.
set grt_layer_capacitance {
  Metal2 1.454e-4
  Metal3 1.664e-4
  Metal4 1.796e-4
  Metal5 1.849e-4
}

set func_sdc     $project_dir/constraints/xfmr_engine_func.sdc
set dont_use     {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is fixed at the RTL freeze: the L that 53% starting
# utilization and a 1.4:1 bounding rectangle gave for the frozen RTL
# (R011, 4,233,213 um2 of bounding die). The notch corner is on the site
# and row grid; the bounding core is twice it.
set core_notch     {1213.44 865.62}
set notch_fraction 0.5

# starting utilization over the L, held by the floorplan check
set start_utilization           0.53
set start_utilization_tolerance 0.01

# die beyond the core, on the cells' track grid (8 sites, one row)
set core_margin_x  3.84
set core_margin_y  3.78

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set sram_margin    10.0
set sram_channel   130.0
set sram_halo      10.0

# A flat SRAM passes no vertical wire, and the SRAM columns stood flush
# with the die edges, so every channel opened at one end and each net
# between a channel and the cells behind its far SRAM went round the whole
# column. The columns now stand off the die edges by a routing corridor,
# and the strips behind the SRAMs whose backs face the logic hold no
# cells, since the placer counts a hop across a macro as short. R019's
# global route read 400 overflows and -4.445 ns before repair; R020's
# netlist with both changes read 149 and -1.078 ns.
set sram_corridor  80.0
set sram_shadow    100.0
set sram_shadows {
  u_mag1.u_macro    up
  u_coef_b0.u_macro down
  u_coef_b1.u_macro down
}
set sram_port_strip 35.0

# Pairs stacked back to back stand a halo apart. Abutted at 2.18 um (R011),
# the sign-off DRC view of the SRAMs kept their array NWell columns without
# taps, and NW.b1 flagged 516 PWell gaps inside them.
set sram_stack_gap  10.0

# facing pairs, each with a channel of port registers between them
set sram_pairs {
  u_coef_a0.u_macro  u_coef_b0.u_macro
  u_coef_a1.u_macro  u_coef_b1.u_macro
  u_state0.u_macro   u_state1.u_macro
  u_mag0.u_macro     u_mag1.u_macro
}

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

# chip TopMetal2 straps assumed for IR drop, per net
set chip_strap_pitch  100.0
set chip_strap_offset 25.0

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

set signal_layers Metal2-Metal5
set clock_layers  Metal3-Metal5
set place_density 0.50

# Nets longer than this get repeaters in every repair. R009 had single
# gates driving up to 1.2 mm at slews of 2 to 4 ns. At 400 um the
# placement repair of R019 inserted 4,800 buffers, many of them on both
# sides of an SRAM, and read -1.091 ns; at 1,000 um it inserted 1,903 and
# read -0.536 ns on the same placement. The resizer puts the distance of
# least delay at 1,388 um.
set max_wire_length 1000

# Capacitance held back from every driver's limit in repair. An SRAM read
# data pin reached 64.93 fF against its 64 fF after rerouting (R013, R014).
# Placing the read capture cells at the pins instead crowded the pin
# strips and left 698 global-route overflows there (R017).
set cap_margin 20

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  400
set cts_split_buffer     sg13g2_buf_8

# The builder puts the clock gates on a tree of their own, as macros, and
# left alone it clustered them four at a time over up to 1,569 um, so that
# one buffer drove gates across the block (R016).
set cts_gate_cluster_size     4
set cts_gate_cluster_diameter 60

# Tree cells whose loads lie mostly across an SRAM move to them, in up to
# relocate_passes passes; loads of a clock net still across an SRAM then
# move to a buffer of the same tree on their own side (cts.tcl): one that
# arrives from the window before to the allowance after the old driver,
# within reach (um). A hop counts as across an SRAM as in the crossings
# report: both ends within the reach of its width, one above, one below.
set relocate_passes  6
set sram_cross_reach 20.0
set reparent_window  0.30
set reparent_late    0.02
set reparent_reach   400.0

# A register clock pin more than far_reach um from its driver moves to a
# net of the same tree at most far_ratio as far, that arrives up to
# far_late ns after the old driver and drives fewer than the cluster size
# plus far_extra_loads pins, or else gets a far_buffer of its own fed from
# a net of the same tree at most far_early ns earlier (cts.tcl)
set far_reach       150.0
set far_ratio       0.5
set far_late        0.30
set far_extra_loads 0
set far_early      0.50
set far_buffer      sg13g2_buf_8

# Balance on the timer's arrivals after the builder: every register within
# the window of the latest at the slow corner, by delay buffers of about
# the step delay each. Repeaters every 400 um rather than 250 took the
# balanced tree's mean arrival from 3.16 to 2.91 ns on R016's placement.
set tree_window        0.25
set tree_step_delay    0.10
set tree_delay_buffer  sg13g2_buf_2
set tree_balance_passes 3

# SRAM clock pins run ahead of the registers' mean arrival at the slow
# corner, taken from a tree buffer that arrives in the window below.
set sram_clock_advance   1.0
set sram_tap_buffer      sg13g2_buf_8
set sram_tap_delay       0.15
set sram_tap_window      0.40

set fabric_chain_buffer    sg13g2_buf_4
set fabric_match_tolerance 0.05
set fabric_chain_limit     60

# Tree check (ns): spread of the clk_core registers at the slow corner,
# and every port register from its clock's mean arrival at every corner
set tree_spread_limit 0.40
set port_skew_limit   0.50

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin       0.2
set hold_margin        0.05

# setup repair on the global route estimate, ahead of detailed routing
set route_setup_margin 0.05
set route_setup_passes 6

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity held back per layer in global routing. Every vertical wire
# between the lower arm and the rest passes the two SRAM-free strips
# beside u_mag1, and with half of Metal2 held back R021's tree left 149
# overflows there (125 on Metal4). Holding back 35% of Metal2 and 5% of
# Metal4 routed the same database without overflow (trial G1).
set route_adjustments {Metal2 0.35 Metal3 0.35 Metal4 0.05 Metal5 0.10}
set antenna_diode     sg13g2_antennanp
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_threads     8
set antenna_rounds    3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# chain ports and their clock domain; chains 0 to 6 share the core flops
set scan_chains {
  0 clk_core  1 clk_core  2 clk_core  3 clk_core
  4 clk_core  5 clk_core  6 clk_core  7 clk_fabric
}
set scan_first_stages {u_core_reset.sync1 u_fabric_reset.sync1}

# Clock gates whose registers span more than gate_clone_span um are
# cloned, one clone per group of at least gate_clone_min registers (cts.tcl)
set gate_clone_span 300.0
set gate_clone_min  8

# Loads of a tree net across an SRAM hang on a repeater in the gap at the
# SRAM's nearer end, gap_margin um past its halo and the crossing reach,
# in up to gap_passes passes (cts.tcl)
set gap_buffer  sg13g2_buf_8
set gap_margin  5.0
set gap_passes  4
