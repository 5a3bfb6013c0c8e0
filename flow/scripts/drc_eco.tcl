# ============================================================================
# drc_eco.tcl : routes again the nets under sign-off's DRC markers
# ============================================================================

# The router's own check passes geometry that the kit's deck refuses: on
# R030's final routes one Metal2 notch of 0.2099 um (M2.b, 0.21 um) where
# the enclosures of a Via1 and a Via2 stacked on a pin met at 5 nm steps.
# For each marker listed in flow/drc_markers.txt, the signal nets of every
# cell whose outline holds the marker lose their wires, keep their guides
# and are routed again. A marker that names a net (a short between a
# signal wire and a supply strap, with no cell of that net under it)
# reroutes that net instead. A marker with no cell under it, a named net
# that does not exist, or a net left without a wire stops the stage.
#
# A net routed again around a strap runs longer than the route that the
# ECO rounds judged on extraction: R033's coef_port_wdata[53], from an
# sdfrbpq_1 to u_coef_b0 A_DIN[53], came back with 0.611 ns of slew at
# the SRAM pin against its limit of 0.5952 ns. The driver of each named
# net is therefore sized up one step (a _1 cell to its _2 form, where the
# kit has it and it is not dont_use). Only the resized cells are
# legalized, as in the ECO rounds, and every net whose pins moved gets a
# guide from the incremental global route and is routed again with the
# marker nets.

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set ::clock_tree_built 1
open_stage $db_dir/5_5_eco.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set markers {}
set file [open $::env(PROJECT_DIR)/flow/drc_markers.txt]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] ni {3 4} || ![string is double [lindex $line 0]] || ![string is double [lindex $line 1]]} {
    puts "drc_eco: ERROR unreadable marker line '$line'"
    exit 1
  }
  lappend markers $line
}
close $file

set nets [dict create]
foreach marker $markers {
  lassign $marker mx my rule named
  if {$named ne ""} {
    set net [$block findNet $named]
    if {$net eq "NULL"} {
      puts "drc_eco: ERROR no net $named for the $rule marker at ($mx, $my) um"
      exit 1
    }
    dict set nets $named 1
    puts "drc_eco: $rule at ($mx, $my) um: net $named"
    continue
  }
  set x [expr {round($mx * $dbu)}]
  set y [expr {round($my * $dbu)}]
  set cells {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    lappend cells [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      dict set nets [$net getName] 1
    }
  }
  if {![llength $cells]} {
    puts "drc_eco: ERROR no cell under the $rule marker at ($mx, $my) um"
    exit 1
  }
  puts "drc_eco: $rule at ($mx, $my) um: cells $cells"
}

# ----------------------------------------------------------------------------
# Drivers of the named nets one step up
# ----------------------------------------------------------------------------

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc pin_boxes {inst} {
  set boxes [dict create]
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    dict set boxes [[$iterm getMTerm] getName] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

set resize {}
foreach marker $markers {
  set named [lindex $marker 3]
  if {$named eq ""} {
    continue
  }
  foreach iterm [[$block findNet $named] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {![regsub {_1$} $cell _2 larger]} {
      puts "drc_eco: driver [$inst getName] of $named is $cell, kept"
      continue
    }
    if {[[ord::get_db] findMaster $larger] eq "NULL" || $larger in $dont_use} {
      puts "drc_eco: driver [$inst getName] of $named is $cell, no $larger to take, kept"
      continue
    }
    lappend resize [list $inst $larger $named]
  }
}

set touched [dict create]
if {[llength $resize]} {
  remove_fillers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [inst_state $inst]
  }
  set before_pins [dict create]
  foreach item $resize {
    lassign $item inst larger named
    dict set before_pins [$inst getName] [pin_boxes $inst]
    puts "drc_eco: driver [$inst getName] of $named, [[$inst getMaster] getName] to $larger"
    $inst swapMaster [[ord::get_db] findMaster $larger]
  }

  # Cells that kept their master and place are locked, so that
  # legalization moves only the resized cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] eq [inst_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # A pin whose shape or place changed takes its net's wire out. Where the
  # larger cell does not fit in place and moves, that includes its clock
  # leaf net, which is then routed again whole, as in the ECO rounds.
  foreach item $resize {
    lassign $item inst larger named
    set old [dict get $before_pins [$inst getName]]
    set new [pin_boxes $inst]
    puts "drc_eco: [$inst getName] at [$inst getLocation] [$inst getOrient]"
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[dict exists $old $pin] && [dict get $old $pin] eq [dict get $new $pin]} {
        continue
      }
      dict set touched [$net getName] 1
    }
  }
  puts "drc_eco: [llength $resize] drivers resized; nets of moved pins: [dict keys $touched]"
  global_route -end_incremental -allow_congestion
  global_connect
}
set nets [dict merge $nets $touched]

set destroyed 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {![llength [$net getGuides]]} {
    puts "drc_eco: ERROR net $name has no route guide"
    exit 1
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "drc_eco: [dict size $nets] nets, $destroyed wires taken out: [dict keys $nets]"

set_thread_count $route_threads
detailed_route -output_drc $report_dir/drc_eco_drc.rpt -verbose 1

set unrouted {}
foreach name [dict keys $nets] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  puts "drc_eco: ERROR nets without a wire after routing: $unrouted"
  exit 1
}
check_antennas -report_file $report_dir/drc_eco_antennas.txt
if {[llength $resize]} {
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}
save_stage 5_6_drc
