# ============================================================================
# xfmr_engine.toml : sign-off configuration of the flat block
# ============================================================================

include = ["signoff/xfmr_engine.limits.toml", "signoff/xfmr_engine.power.toml"]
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
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# every port: a neighbour's buffer in, a short abutting load out
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10.0

# scan ports carry no functional data: half a core period in function
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

# shift mode, 20 MHz on both clocks
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name      = "sv_*"
modes     = ["shift"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name      = "sh_*"
modes     = ["shift"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name      = "sm_*"
modes     = ["shift"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 2.8]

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
# Structure
# ----------------------------------------------------------------------------

# AXI responses
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave returns only OKAY (00) and SLVERR (10), whose bit 0 is zero"

# AXI word addresses
[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so address bits 1 and 0 are ignored as the interface specifies"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["func"]
reason = "reset inputs are asynchronous and pass a two-stage synchronizer in their own domain"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "axi_regs"
text   = ["default: begin"]
reason = "the channel state is one of the six encoded states from the port close on, and no transition writes codes 6 or 7"

[[coverage.exclude]]
module = "step_sequencer"
text   = ["default: begin"]
reason = "the slot mode is one of the six encoded modes from reset on, and no transition writes codes 6 or 7"

[[coverage.exclude]]
module = "output_stage"
text   = ["always_ff @(posedge second_clk) begin"]
reason = "the second history skid entry never fills: a beat refused by sh_ready raises the registered stall, which holds the next push, and the cycle in which sh_ready returns drains the first entry, so the count stays at one or less for every sequence of sh_ready, pushes and other stalls"
