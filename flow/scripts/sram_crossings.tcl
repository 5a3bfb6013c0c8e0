# ============================================================================
# sram_crossings.tcl : nets that must route round an SRAM
# ============================================================================

# A flat SRAM passes no vertical wire. A net with pins above and below one,
# all within its width, must go round its end on the routes while the
# placer counts a short hop. Each such net is counted against the SRAM,
# with the distance of its nearest pin behind the macro's back edge.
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
set total 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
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
    set above {}
    set below {}
    set outside 0
    foreach point $points {
      lassign $point x y
      if {$x < [$box xMin] - $reach || $x > [$box xMax] + $reach} {
        set outside 1
        break
      }
      if {$y >= [$box yMax]} {
        lappend above [expr {($y - [$box yMax]) / double($dbu)}]
      } elseif {$y <= [$box yMin]} {
        lappend below [expr {([$box yMin] - $y) / double($dbu)}]
      }
    }
    if {$outside || [llength $above] == 0 || [llength $below] == 0} {
      continue
    }
    incr total
    set name [$sram getName]
    dict incr counts $name
  }
}

puts [format "%-20s %6s" SRAM nets]
foreach sram $srams {
  set name [$sram getName]
  set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  puts [format "%-20s %6d" $name $count]
}
puts [format "%-20s %6d" total $total]
