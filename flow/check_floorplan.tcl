# ============================================================================
# check_floorplan.tcl : placed block against the floorplan and scan plan
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl

set placed_db [expr {[info exists ::env(CHECK_DB)]       ? $::env(CHECK_DB)       : "$db_dir/3_3_place.odb"}]
set start_db  [expr {[info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : "$db_dir/2_4_pdn.odb"}]
read_db $placed_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures {}
proc fail {message} {
  lappend ::failures $message
}

set die    [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]
lassign [inner_corner $block] corner_x corner_y
set margin_x [expr {round($core_margin_x * $dbu)}]
set margin_y [expr {round($core_margin_y * $dbu)}]
set l_area [expr {(double($width - 2 * $margin_x) * ($height - 2 * $margin_y) \
  - double($width - $corner_x) * $corner_y) / ($dbu * $dbu)}]

# ----------------------------------------------------------------------------
# Utilization over the L at the start of placement
# ----------------------------------------------------------------------------

set start_block [[[odb::read_db [odb::dbDatabase_create] $start_db] getChip] getBlock]
set area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set measured_utilization [expr {$area / $l_area}]
puts [format "utilization over the L at the start of placement: %.2f %%" [expr {100 * $measured_utilization}]]
if {abs($measured_utilization - $start_utilization) > $start_utilization_tolerance} {
  fail [format "utilization %.2f %% over the L, target %.2f %% within %.2f %%" [expr {100 * $measured_utilization}] \
    [expr {100 * $start_utilization}] [expr {100 * $start_utilization_tolerance}]]
}
set planned_width  [expr {round((2 * [lindex $core_notch 0] + 2 * $core_margin_x) * $dbu)}]
set planned_height [expr {round((2 * [lindex $core_notch 1] + 2 * $core_margin_y) * $dbu)}]
if {$width != $planned_width || $height != $planned_height} {
  fail [format "bounding die %.2f x %.2f um, fixed outline %.2f x %.2f um" \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
    [expr {$planned_width / double($dbu)}] [expr {$planned_height / double($dbu)}]]
}
puts [format "bounding die: %.2f x %.2f um, %.0f um2" [expr {$width / double($dbu)}] \
  [expr {$height / double($dbu)}] [expr {double($width) * $height / ($dbu * $dbu)}]]

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

set halo   [expr {round($sram_halo * $dbu)}]
set keep_outs {}
foreach {name column row orientation} $sram_plan {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $sram_master} {
    fail "no $sram_master instance $name"
    continue
  }
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], planned $orientation"
  }
  set box [$inst getBBox]
  lappend keep_outs [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getOrient] ni {R0 MX}} {
      fail "macro [$inst getName] is [$inst getOrient]"
    }
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $corner_x && [$box yMin] < $corner_y} {
    fail "cell [$inst getName] lies in the notch"
  }
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "cell [$inst getName] lies in the keep-out of $name"
    }
  }
}

# ----------------------------------------------------------------------------
# Pin sides and order
# ----------------------------------------------------------------------------

foreach group [read_pin_order $pin_order_file] {
  lassign $group side layer pitch entries
  set previous ""
  foreach entry $entries {
    if {[lindex $entry 0] eq "gap"} {
      continue
    }
    set bterm [$block findBTerm $entry]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
      fail "port $entry is missing or has no single pin"
      continue
    }
    set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    switch $side {
      notch_left { set on_edge [expr {[$shape xMax] == $corner_x && $y < $corner_y}]; set position [expr {-$y}] }
      notch_top  { set on_edge [expr {[$shape yMin] == $corner_y && $x > $corner_x}]; set position $x }
      top_centre { set on_edge [expr {[$shape yMax] == $height}];                     set position $x }
    }
    if {!$on_edge} {
      fail "port $entry is not on the $side edge"
    }
    if {[[$shape getTechLayer] getName] ne $layer} {
      fail "port $entry is on [[$shape getTechLayer] getName], planned $layer"
    }
    if {$previous ne "" && $position <= $previous} {
      fail "port $entry is out of the written order"
    }
    set previous $position
  }
}

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_signal} {
  fail "signals may route above Metal5"
}
if {[[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel] > $top_signal} {
  fail "the flow's signal layers $signal_layers reach above Metal5"
}
set decoder  [odb::dbWireDecoder]
set wire_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni {Metal1 Metal5 TopMetal1}} {
          fail "supply wire of [$net getName] on [[$shape getTechLayer] getName]"
          break
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in $wire_ops && [[$decoder getLayer] getRoutingLevel] > $top_signal} {
        fail "signal [$net getName] routes above Metal5"
        break
      }
    }
  }
}
foreach name {VDD VSS} {
  set straps 0
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
        fail "supply pin $name on [[$shape getTechLayer] getName]"
      } else {
        incr straps
      }
    }
  }
  if {$straps == 0} {
    fail "supply $name has no TopMetal1 pin"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan data pins and ports that a net reaches, through the buffers and
# delay cells that repair puts in
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [list flop $inst]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  return $loads
}

set chained [dict create]
dict for {port clock} $scan_chains {
  set loads  [scan_loads [[$block findBTerm "scan_in\[$port\]"] getNet]]
  set length 0
  set last   ""
  while {1} {
    set flops {}
    set ports {}
    foreach load $loads {
      lassign $load kind object
      if {$kind eq "flop"} {
        lappend flops $object
      } else {
        lappend ports $object
      }
    }
    if {[llength $flops] != 1} {
      break
    }
    set next [lindex $flops 0]
    if {[dict exists $chained [$next getName]]} {
      fail "chain $port meets [$next getName] a second time"
      break
    }
    dict set chained [$next getName] $port
    if {[source_port [$next findITerm CLK]] ne $clock} {
      fail "chain $port holds [$next getName], which is not on $clock"
    }
    if {[source_port [$next findITerm SCE]] ne "scan_en"} {
      fail "[$next getName] in chain $port does not shift on scan_en"
    }
    incr length
    set last  $next
    set loads [scan_loads [[$next findITerm Q] getNet]]
  }
  if {$length == 0 || [llength $flops] > 1 || [lsearch -exact $ports "scan_out\[$port\]"] < 0} {
    fail "chain $port does not run from scan_in\[$port\] to scan_out\[$port\]"
  }
  foreach stage $scan_first_stages {
    if {$last ne "" && [string match "$stage\$*" [$last getName]]} {
      fail "chain $port ends on the synchronizer stage [$last getName]"
    }
  }
  puts "chain $port on $clock: $length flops"
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [[$inst getMaster] isSequential] && ![dict exists $chained [$inst getName]]} {
    fail "scan flop [$inst getName] is in no chain"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

file mkdir $report_dir
set report [open $report_dir/check_floorplan.txt w]
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: passed"
