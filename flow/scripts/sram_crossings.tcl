# ============================================================================
# sram_crossings.tcl : nets that must route round an SRAM
# ============================================================================

# A flat SRAM passes no vertical wire. A net with pins above and below one,
# all within its width, must go round its end on the routes while the
# placer counts a short hop. Each such net is counted against the SRAM,
# signal and clock nets apart.
read_db $::env(CROSS_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {20 * $dbu}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {[llength $srams] == 0} {
  error "no SRAMs in $::env(CROSS_DB)"
}

set counts [dict create]
foreach net [$block getNets] {
  set kind [string tolower [$net getSigType]]
  if {[$net isSpecial] || $kind ni {signal clock}} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xMin] [$box yMin]]
  }
  if {[llength $points] < 2} {
    continue
  }
  foreach sram $srams {
    set box [$sram getBBox]
    set above 0
    set below 0
    set outside 0
    foreach point $points {
      lassign $point x y
      if {$x < [$box xMin] - $reach || $x > [$box xMax] + $reach} {
        set outside 1
        break
      }
      if {$y >= [$box yMax]} {
        incr above
      } elseif {$y <= [$box yMin]} {
        incr below
      }
    }
    if {$outside || $above == 0 || $below == 0} {
      continue
    }
    dict incr counts "[$sram getName] $kind"
    dict incr counts "total $kind"
  }
}

puts [format "%-20s %8s %8s" SRAM signal clock]
foreach name [concat [lmap sram $srams {$sram getName}] total] {
  set row [list $name]
  foreach kind {signal clock} {
    lappend row [expr {[dict exists $counts "$name $kind"] ? [dict get $counts "$name $kind"] : 0}]
  }
  puts [format "%-20s %8d %8d" {*}$row]
}
