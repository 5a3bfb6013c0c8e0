# ============================================================================
# floorplan.tcl : L-shaped outline sized from the synthesized area
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_stage $synth_dir/1_synth.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

# ABC leaves about one buffer per gate; placement repair buffers again
remove_buffers

# one tie cell per load, as the tie nets reach flops across the whole block
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set lib_cell [lindex [get_lib_cells [file dirname $tie]] 0]
  set library  [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 5 $library/$tie
}

# Scan flops go in now, ahead of the power grid (scan_replace crashes on a
# database with a grid), and count towards the utilization below.
scan_replace

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set dbu         [$block getDbUnitsPerMicron]
set cell_area   0.0
set macro_area  0.0
set cell_count  0
set logic_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {![string match sg13g2_tie* [$master getName]]} {
      incr logic_count
    }
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The L is the bounding core less its lower-right quarter, so the L holds
# (1 - notch_fraction^2) of the bounding area.
foreach library [[ord::get_db] getLibs] {
  if {[set site [$library findSite CoreSite]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set notch_x [lindex $core_notch 0]
set notch_y [lindex $core_notch 1]
if {abs($notch_x / $site_width - round($notch_x / $site_width)) > 1e-6 ||
    abs($notch_y / $row_height - round($notch_y / $row_height)) > 1e-6} {
  error "floorplan: notch corner $core_notch is off the site and row grid"
}
set width   [expr {$notch_x / $notch_fraction}]
set height  [expr {$notch_y / $notch_fraction}]

# The die is the core L grown by a margin on every side, so that no
# follow-pin rail stands half outside the outline.
set margin_x $core_margin_x
set margin_y $core_margin_y
set core [list $margin_x $margin_y \
  [expr {$margin_x + $notch_x}] $margin_y \
  [expr {$margin_x + $notch_x}] [expr {$margin_y + $notch_y}] \
  [expr {$margin_x + $width}]   [expr {$margin_y + $notch_y}] \
  [expr {$margin_x + $width}]   [expr {$margin_y + $height}] \
  $margin_x                     [expr {$margin_y + $height}]]
set die_width  [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set die [list 0 0  [expr {$notch_x + 2 * $margin_x}] 0  [expr {$notch_x + 2 * $margin_x}] $notch_y \
  $die_width $notch_y  $die_width $die_height  0 $die_height]
initialize_floorplan -die_area $die -core_area $core -site CoreSite

# The first row above the notch keeps the link pins there clear of cells
create_blockage -region [list [expr {$margin_x + $notch_x}] [expr {$margin_y + $notch_y}] \
  [expr {$margin_x + $width}] [expr {$margin_y + $notch_y + $row_height}]]

# ----------------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------------

# Tracks on the cells' own grid (0.48 by 0.42) let the router reach pins
# without off-grid jogs.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set l_core [expr {$width * $height - ($width - $notch_x) * $notch_y}]

file mkdir $report_dir
set report [open $report_dir/floorplan.txt w]
puts $report [format "%-28s %12d" "standard cells"           $cell_count]
puts $report [format "%-28s %12d" "cells without tie cells"  $logic_count]
puts $report [format "%-28s %12.1f um2" "standard cell area" $cell_area]
puts $report [format "%-28s %12.1f um2" "macro area"         $macro_area]
puts $report [format "%-28s %12.2f x %.2f um" "bounding core" $width $height]
puts $report [format "%-28s %12.2f x %.2f um" "bounding die"  $die_width $die_height]
puts $report [format "%-28s %12.2f x %.2f um" "notch"        [expr {$width - $notch_x}] $notch_y]
puts $report [format "%-28s %12.1f um2" "L-shaped core"      $l_core]
puts $report [format "%-28s %12.1f um2" "row area"           $row_area]
puts $report [format "%-28s %12.2f %%" "utilization over the L" [expr {100.0 * ($cell_area + $macro_area) / $l_core}]]
close $report
puts [exec cat $report_dir/floorplan.txt]

save_stage 2_1_floorplan
