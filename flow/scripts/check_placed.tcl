# ============================================================================
# check_placed.tcl : constraints, macros and supplies of the placed block
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl

set mode    [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$db_dir/3_3_place.odb"}]
open_stage $db_file $project_dir/constraints/xfmr_engine_$mode.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# check_setup only prints, so its report is read back
set setup_file $report_dir/check_setup_$mode.txt
check_setup -verbose > $setup_file
set fh [open $setup_file]
set setup_text [string trim [read $fh]]
close $fh
if {$setup_text ne ""} {
  lappend failures "check_setup ($mode): $setup_text"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die [$block getDieArea]
lassign [inner_corner $block] corner_x corner_y

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name is [$inst getOrient], not flat (R0 or MX)"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name leaves the die"
  }
  if {[$box xMax] > $corner_x && [$box yMin] < $corner_y} {
    lappend failures "macro $name reaches into the notch"
  }
  lassign [$inst getOrigin] x y
  if {$x % 5 || $y % 5} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# standard cells legal around them
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] placed-design checks failed ($mode)"
}
puts "placed-design checks passed ($mode)"
