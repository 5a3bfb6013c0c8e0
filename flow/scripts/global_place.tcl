# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_stage $db_dir/2_4_pdn.odb

global_placement -density $place_density -timing_driven -routability_driven
global_connect

save_stage 3_1_global
