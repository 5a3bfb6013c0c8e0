# ============================================================================
# write_netlist.tcl : Verilog netlist from a layout database
# ============================================================================

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
