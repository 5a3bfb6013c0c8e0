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
save_stage 5_6_drc
