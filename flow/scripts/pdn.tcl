# ============================================================================
# pdn.tcl : power grid on Metal1, Metal5 and TopMetal1
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_stage $db_dir/2_3_pins.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# The SRAM's periphery (VDD!) and array (VDDARRAY!) both run from the core
# supply.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins; TopMetal2 is left to the chip
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
  -offset $top1_offset -spacing [expr {$top1_pitch / 2.0 - $top1_width}]

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supplies are Metal4 stripes across its short side: VDD! only in
# the 39 um band at the pin edge, VDDARRAY! in the rest. Straps every 14 um,
# VDD and VSS alternating, cross both bands in either orientation.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE

add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset -spacing [expr {$sram_strap_pitch / 2.0 - $sram_strap_width}]

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# pdngen adds every rail end on the die edge to the supply pins; the block
# takes its supply only through the TopMetal1 straps, so those shapes go
set block [ord::get_db_block]
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
        odb::dbBox_destroy $shape
      }
    }
  }
}

save_stage 2_4_pdn
