# ============================================================================
# readme_picture.tcl : the README's layout picture of a database
# ============================================================================

# The SRAMs, the cells coloured by placement density, the die outline and
# a ruler over each edge's pins, without the supply straps that cover the
# stage pictures. Run in the GUI: PICTURE_DB names the database and
# PICTURE_OUT the picture.
read_db $::env(PICTURE_DB)

# Pin spans per edge, each marked by a ruler
set block [ord::get_db_block]
set die [$block getDieArea]
set spans [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= [$die yMax] - 1000} {
      set edge top
      set position $x
    } elseif {[$box xMax] - [$box xMin] > [$box yMax] - [$box yMin]} {
      set edge notch_vertical
      set position $y
    } else {
      set edge notch_horizontal
      set position $x
    }
    if {[dict exists $spans $edge]} {
      lassign [dict get $spans $edge] low high fixed
      dict set spans $edge [list [expr {min($low, $position)}] [expr {max($high, $position)}] $fixed]
    } else {
      dict set spans $edge [list $position $position [expr {$edge eq "notch_vertical" ? $x : $y}]]
    }
  }
}
set ::pin_rulers {}
set micron [expr {double([$block getDbUnitsPerMicron])}]
dict for {edge span} $spans {
  lassign $span low high fixed
  if {$edge eq "notch_vertical"} {
    lappend ::pin_rulers [list [expr {$fixed / $micron}] [expr {$low / $micron}] \
      [expr {$fixed / $micron}] [expr {$high / $micron}] $edge]
  } else {
    lappend ::pin_rulers [list [expr {$low / $micron}] [expr {$fixed / $micron}] \
      [expr {$high / $micron}] [expr {$fixed / $micron}] $edge]
  }
}

gui::show {
  foreach ruler $::pin_rulers {
    lassign $ruler x0 y0 x1 y1 name
    gui::add_ruler $x0 $y0 $x1 $y1 "" $name
  }
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Rulers" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Layers/TopMetal2" visible false
  gui::set_display_controls "Layers/Metal5" visible false
  gui::set_display_controls "Layers/Metal1" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 0
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 4.0 $::env(PICTURE_OUT)
  exit
} false
