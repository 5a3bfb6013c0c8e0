# ============================================================================
# views_layout.tcl : netlists, pin order, abstract and parasitics
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set views_db  $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
set estimate  [expr {[info exists ::env(VIEWS_ESTIMATE)] ? $::env(VIEWS_ESTIMATE) : ""}]
file mkdir $views_dir

define_corners slow fast
foreach corner {slow fast} {
  foreach file $liberty($corner) {
    read_liberty -corner $corner $file
  }
}
read_db $views_db
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Views are written from a routed database. An earlier stage can stand in
# for a trial of the scripts with VIEWS_ESTIMATE set, and its SPEF then
# holds estimated wires.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed && $estimate eq ""} {
  error "$views_db is not routed"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

write_verilog -remove_cells $fill_cells $views_dir/xfmr_engine.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $views_dir/xfmr_engine_pg.v

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

set die [$block getDieArea]
lassign [inner_corner $block] corner_x corner_y

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# Edge of a pin box and its position along that edge, counted as the pin
# order file counts: down the notch's vertical edge, east along its
# horizontal edge and left to right along the top. The floorplan puts no
# pins on the outer edges, which count anticlockwise.
proc pin_edge {x0 y0 x1 y1} {
  global die corner_x corner_y
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$y1 == [$die yMax]} {
    return [list top $x]
  } elseif {$x1 == $corner_x && $y1 <= $corner_y} {
    return [list notch_left [expr {-$y}]]
  } elseif {$y0 == $corner_y && $x0 >= $corner_x} {
    return [list notch_top $x]
  } elseif {$x0 == [$die xMin]} {
    return [list left [expr {-$y}]]
  } elseif {$y0 == [$die yMin]} {
    return [list bottom $x]
  } elseif {$x1 == [$die xMax]} {
    return [list right $y]
  }
  return [list inside $x]
}

set signal_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set layers {}
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  if {!$shapes} {
    error "port [$bterm getName] has no pin shape"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [list [$bterm getName] [join $layers ,] $shapes]
    continue
  }
  set box [$bterm getBBox]
  lassign [pin_edge [$box xMin] [$box yMin] [$box xMax] [$box yMax]] edge position
  lappend signal_pins [list $edge $position [$bterm getName] [join $layers ,] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set output [open $views_dir/xfmr_engine_pin_order.txt w]
puts $output "# xfmr_engine pins, written by flow/scripts/views_layout.tcl from [file tail $views_db]"
puts $output "# Position is the pin centre in um from the die origin. Order counts along"
puts $output "# each edge as flow/pin_order.txt does: notch_left downwards from the inner"
puts $output "# corner, notch_top eastwards from it, top from left to right."
puts $output "# The supply pins are straps over the block and carry no order."
puts $output ""
puts $output [format "%-6s  %-22s  %-10s  %-10s  %10s  %10s" order pin edge layer x y]
foreach edge {notch_left notch_top top left bottom right inside} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $signal_pins $edge]] {
    lassign $pin edge position name layer x y
    incr order
    puts $output [format "%-6d  %-22s  %-10s  %-10s  %10s  %10s" $order $name $edge $layer [microns $x] [microns $y]]
  }
  if {$order} {
    puts "pin order: $order pins on $edge"
  }
}
foreach pin $supply_pins {
  lassign $pin name layer shapes
  puts $output [format "%-6s  %-22s  %-10s  %-10s  %s" - $name straps $layer "$shapes shapes"]
}
close $output

# ----------------------------------------------------------------------------
# Parasitics by corner
# ----------------------------------------------------------------------------

# The rules hold one nominal model (index 0) and no corner models. Each
# corner's SPEF takes the nominal extraction with the wire capacitance
# scaled by that corner's factor, as sign-off extracts it, and nominal
# resistance.
if {$estimate eq ""} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules

  # adjust_rc takes each factor against nominal and scales the stored
  # values by its ratio to the factor that it applied last
  foreach {corner factor} $rc_factors {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $views_dir/xfmr_engine_$corner.spef
    puts "parasitics: $corner extracted, [format %.2f $factor] of nominal capacitance"
  }
} else {
  # The estimate writes one file a corner, named from the one given
  source $platform_dir/setRC.tcl
  scale_wire_capacitance
  estimate_parasitics -$estimate -spef_file $views_dir/xfmr_engine.spef
  foreach {corner factor} $rc_factors {
    puts "parasitics: $corner estimated from $estimate, [format %.2f $factor] of nominal capacitance"
  }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The polygon outline gives the database obstructions over the notch on
# every layer, and write_abstract_lef copies them, so the notch would read
# as blocked. They are released here, in this session only.
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
    odb::dbObstruction_destroy $obstruction
  }
}

# The L as two rectangles: the full-width top band and the left leg below it
set l_shape [list \
  [list [$die xMin] $corner_y [$die xMax] [$die yMax]] \
  [list [$die xMin] [$die yMin] $corner_x $corner_y]]

# Metal1 to Metal5 and TopMetal1 belong to the block over its whole outline,
# so each is blocked over the L and not only where shapes happen to lie.
# -bloat_occupied_layers would do that over the bounding box, notch included.
# OVERLAP carries the outline itself for placers that read it.
set block_layers {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach name $block_layers {
  set layer [$tech findLayer $name]
  foreach box $l_shape {
    odb::dbObstruction_create $block $layer {*}$box
  }
}

write_abstract_lef $views_dir/xfmr_engine.lef
