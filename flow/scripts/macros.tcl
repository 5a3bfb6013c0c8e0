# ============================================================================
# macros.tcl : SRAM pairs placed by the floorplan plan
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_stage $db_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

set die        [$block getDieArea]
set width      [expr {[$die xMax] / double($dbu)}]
set height     [expr {[$die yMax] / double($dbu)}]
set row        [lindex [$block getRows] 0]
set site       [$row getSite]
set site_width [expr {[$site getWidth]  / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set corner_y   [expr {[lindex [inner_corner $block] 1] / double($dbu)}]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    dict set srams [$inst getName] $inst
  }
}
if {[dict size $srams] != [llength $sram_plan] / 4} {
  error "found [dict size $srams] $sram_master instances, the plan has [expr {[llength $sram_plan] / 4}]"
}

set master      [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {[$master getWidth]  / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# Top rows count down from the top edge, bank A then bank B across a
# channel. Bottom rows stack facing pairs up the left leg: a channel inside
# each pair, the pairs back to back.
foreach {name column row orientation} $sram_plan {
  if {![dict exists $srams $name]} {
    error "no $sram_master instance $name"
  }
  lassign [split $row -] side index

  if {$column eq "left"} {
    set x [expr {$sram_margin + $sram_corridor}]
  } else {
    set x [expr {$width - $sram_margin - $sram_corridor - $sram_width}]
  }
  if {$side eq "top"} {
    set y [expr {$height - $sram_margin - ($index + 1) * $sram_height - $index * $sram_channel}]
  } else {
    set pair   [expr {$index / 2}]
    set inside [expr {$index % 2}]
    set y [expr {$sram_margin + $pair * (2 * $sram_height + $sram_channel + $sram_stack_gap) + $inside * ($sram_height + $sram_channel)}]
  }

  if {$side eq "bottom" && $y + $sram_height > $corner_y - $sram_margin} {
    error "$name does not fit in the left leg: the outline is too small for the SRAM stack"
  }

  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {round($y / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [dict get $srams $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows end a halo short of every SRAM. The halo equals the margin to the
# die edge, so no sliver of rows is left between an SRAM and the edge.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Every channel between a facing pair opens only at one end, and no
# vertical track crosses an SRAM, so logic placed in a channel must leave
# around the SRAMs (R007 overflowed over the left leg, and R009 detoured
# nets 1.7 mm around the right bank pair). Soft blockages keep global
# placement out of the middle of every channel. A strip along each pin edge
# stays open for the port registers, which a full blockage pushed across
# the SRAMs (R008).
foreach {first second} $sram_pairs {
  set low  [[dict get $srams $first] getBBox]
  set high [[dict get $srams $second] getBBox]
  if {[$low yMin] > [$high yMin]} {
    lassign [list $high $low] low high
  }
  create_blockage -soft -region [list \
    [expr {[$low xMin] / double($dbu)}] [expr {[$low yMax] / double($dbu) + $sram_port_strip}] \
    [expr {[$low xMax] / double($dbu)}] [expr {[$high yMin] / double($dbu) - $sram_port_strip}]]
}

# Cells right behind an SRAM whose back faces the logic are one short hop
# from the channel on the far side for the placer, and a detour round the
# macro for the router. Those strips are kept free of cells.
foreach {name side} $sram_shadows {
  set box [[dict get $srams $name] getBBox]
  set x_min [expr {[$box xMin] / double($dbu)}]
  set x_max [expr {[$box xMax] / double($dbu)}]
  if {$side eq "up"} {
    set y_min [expr {[$box yMax] / double($dbu)}]
    set y_max [expr {$y_min + $sram_shadow}]
  } else {
    set y_max [expr {[$box yMin] / double($dbu)}]
    set y_min [expr {$y_max - $sram_shadow}]
  }
  create_blockage -region [list $x_min $y_min $x_max $y_max]
}

foreach name [dict keys $srams] {
  set inst [dict get $srams $name]
  set box  [$inst getBBox]
  puts [format "%-20s %-3s %9.2f %9.2f %9.2f %9.2f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

save_stage 2_2_macros
