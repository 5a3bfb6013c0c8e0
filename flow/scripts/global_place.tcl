# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_stage $db_dir/2_4_pdn.odb

global_placement -density $place_density -timing_driven -routability_driven
global_connect

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port logic into the channels
# ----------------------------------------------------------------------------

# A flat SRAM passes no vertical wire, but the placer sees only a short hop
# across it. R019 had the read-data logic of u_mag1 on both sides of the
# macro, so that each read path went round the stack on its global route.
# Port cells outside their pair's channel are moved to the nearest point of
# the channel's pin strips, and legalization follows.
set moved 0
foreach {first second} $sram_pairs {
  set low  [$block findInst $first]
  set high [$block findInst $second]
  if {[[$low getBBox] yMin] > [[$high getBBox] yMin]} {
    lassign [list $high $low] low high
  }
  set x_min [[$low getBBox] xMin]
  set x_max [[$low getBBox] xMax]
  set strip [expr {round($sram_port_strip * $dbu)}]
  set halo  [expr {round($sram_halo * $dbu)}]
  set low_min  [expr {[[$low getBBox] yMax] + $halo}]
  set low_max  [expr {[[$low getBBox] yMax] + $strip}]
  set high_min [expr {[[$high getBBox] yMin] - $strip}]
  set high_max [expr {[[$high getBBox] yMin] - $halo}]
  foreach inst [port_cells $block [list $low $high] [port_patterns $low $high $first]] {
    lassign [$inst getLocation] x y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set inside_x [expr {$x >= $x_min && $x + $width <= $x_max}]
    set in_low   [expr {$y >= $low_min && $y + $height <= $low_max}]
    set in_high  [expr {$y >= $high_min && $y + $height <= $high_max}]
    if {$inside_x && ($in_low || $in_high)} {
      continue
    }
    set new_x [expr {min(max($x, $x_min + $halo), $x_max - $halo - $width)}]
    if {abs($y - $low_max) < abs($y - $high_min)} {
      set new_y [expr {min(max($y, $low_min), $low_max - $height)}]
    } else {
      set new_y [expr {min(max($y, $high_min), $high_max - $height)}]
    }
    $inst setLocation $new_x $new_y
    incr moved
  }
}
puts "port cells moved into their channels: $moved"

save_stage 3_1_global
