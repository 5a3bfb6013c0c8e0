# ============================================================================
# settings_eco.tcl : settings of the ECO stage on the routed database
# ============================================================================

# Kept apart from settings.tcl, which keys every stage from the floorplan
# on, so that a change here reruns only the ECO stage and what follows.

# extracted capacitance against nominal, by corner. With 1.11 on both
# resistance and capacitance, the fourth round's extraction (R014) missed
# an SRAM output that sign-off read at 64.93 fF against 64 in R013.
set eco_rc_factors   {slow 1.12 fast 0.88}
set eco_setup_margin 0.10
set eco_max_passes   10

# The last round's repair is judged on placement estimates of the nets it
# reroutes, and no round follows to correct them. Its setup margin and
# moves are set apart: in R027's third round two pin swaps on one
# integrator path (_165913_, _165915_) read +0.143 ns on the estimates,
# and the rerouted nets read -0.054 ns on the final extraction, against
# -0.003 ns before the round. Without pin swaps and with a margin of
# 0.20 ns, the same round on the same database ended at +0.095 ns on the
# final extraction (trial L); with 0.10 ns it repaired to +0.068 ns only.
set eco_last_round        3
set eco_last_setup_margin 0.20
set eco_last_pin_swap     0

set eco_port_buffer  sg13g2_buf_4

# Register clock pins over this slew at the slow corner get a leaf buffer.
# The specification's 150 ps at the typical corner read about 12% higher
# at the slow corner on the wire-bound nets of R011.
set eco_clock_slew   0.15
set eco_clock_buffer sg13g2_buf_8

# Slow clock pins of one net more than this apart (um) get separate leaf
# buffers (eco.tcl)
set eco_leaf_span    100.0

set eco_electrical_buffer sg13g2_buf_8
