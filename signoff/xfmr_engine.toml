# ============================================================================
# xfmr_engine.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/xfmr_engine.limits.toml"
design  = "design.json"
patience = 4.0

related_clocks = [["clk_core", "clk_fabric"]]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/xfmr_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xfmr_engine_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, inserted after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["func"]
reason = "reset inputs are asynchronous and pass a two-stage synchronizer in their own domain"
