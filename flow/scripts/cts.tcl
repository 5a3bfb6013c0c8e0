# ============================================================================
# cts.tcl : clock trees, early SRAM taps and fabric tree match
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_stage $db_dir/3_3_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Repair sees the scan controls as data, as in placement
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay 2.0 -clock clk_core [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would balance the SRAM clock pins with the registers.
# They are hung on the tree's upper levels once it is built, so they are
# taken off the port net here.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm A_CLK]
    if {[[$pin getNet] getName] ne "clk_core"} {
      error "[$inst getName]/A_CLK is not on the clk_core port net"
    }
    $pin disconnect
    lappend sram_clock_pins $pin
  }
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------

# A clock gate whose registers lie in groups far apart drives a subtree
# whose trunk crosses the block: on R024's tree the output stage's
# history and low-part gates stood at (634, 554) and (845, 618) um with
# their registers in two groups about 700 um apart, across u_mag1, and
# those trunks came out 0.3 to 0.4 ns slower on the global routes than on
# the placement estimate, which made them the latest registers of the
# block. Each such gate is cloned, one clone per group: the registers are
# split along the longer side of their box at the widest gap, while a part
# spans more than gate_clone_span and both halves keep gate_clone_min
# registers. A clone takes the gate's clock, enable and test enable and
# stands at its group's centre, so the long wire becomes part of the
# clk_core tree, which the builder buffers and balances.
proc split_sinks {sinks} {
  global gate_clone_span gate_clone_min dbu
  set xs [lmap s $sinks {lindex $s 0}]
  set ys [lmap s $sinks {lindex $s 1}]
  set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {max($width, $height) <= $gate_clone_span || [llength $sinks] < 2 * $gate_clone_min} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set best -1
  set best_gap -1
  for {set index $gate_clone_min} {$index <= [llength $sorted] - $gate_clone_min} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $best_gap} {
      set best_gap $gap
      set best $index
    }
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$best - 1}]]] \
                 [split_sinks [lrange $sorted $best end]]]
}

set clone_count 0
set cloned_gates 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [$inst findITerm GCLK]
  set net [$gclk getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set parts [split_sinks $sinks]
  if {[llength $parts] == 1} {
    continue
  }
  incr cloned_gates
  set original_name [$inst getName]
  set index 0
  foreach part $parts {
    set x_sum 0
    set y_sum 0
    foreach sink $part {
      incr x_sum [lindex $sink 0]
      incr y_sum [lindex $sink 1]
    }
    set cx [expr {$x_sum / [llength $part]}]
    set cy [expr {$y_sum / [llength $part]}]
    if {$index == 0} {
      place_near $inst $cx $cy
    } else {
      set clone [odb::dbInst_create $block [$inst getMaster] ${original_name}_clone$index]
      set clone_net [odb::dbNet_create $block [$net getName]_clone$index]
      $clone_net setSigType CLOCK
      foreach pin {CLK GATE SCE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $part {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $clone_net
      }
      place_near $clone $cx $cy
      incr clone_count
    }
    puts [format "gate %s part %d: %d registers at (%.0f, %.0f) um" $original_name $index \
      [llength $part] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
    incr index
  }
}
global_connect
detailed_placement
puts "clock gates cloned: $cloned_gates gates, $clone_count clones added"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

repair_clock_inverters
clock_tree_synthesis \
  -buf_list                      $cts_buffers \
  -root_buf                      $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size          $cts_cluster_size \
  -sink_clustering_max_diameter  $cts_cluster_diameter \
  -macro_clustering_size         $cts_gate_cluster_size \
  -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -distance_between_buffers      $cts_buffer_distance \
  -apply_ndr                     none \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Fanout limit
# ----------------------------------------------------------------------------

# With long buffer spacing the builder can drive up to 32 branches from a
# subtree's root. Such loads are split into groups of eight by x, each
# behind one new buffer at the group's centre.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [clock_loads $net]
  if {[llength $loads] <= $cts_cluster_size} {
    continue
  }
  set sorted {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend sorted [list $x $y $iterm]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set groups [expr {([llength $sorted] + $cts_cluster_size - 1) / $cts_cluster_size}]
  set size   [expr {([llength $sorted] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x_sum 0
    set y_sum 0
    set pins {}
    foreach member $members {
      lassign $member x y iterm
      incr x_sum $x
      incr y_sum $y
      lappend pins [$iterm getInst]/[[$iterm getMTerm] getName]
    }
    set name clksplit_$split_count
    incr split_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_split_buffer] $name]
    set split_net [odb::dbNet_create $block ${name}_net]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $split_net
    }
    place_near $buffer [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
  }
}
puts "clock nets split: $split_count buffers added"
global_connect

# ----------------------------------------------------------------------------
# Clock branches across SRAMs
# ----------------------------------------------------------------------------

# A flat SRAM passes no vertical wire, so a clock net with its driver on
# one side of an SRAM and a load on the other is routed round the SRAM's
# end, while the builder and the placement estimate count the short hop.
# On R021's tree 56 clock nets did so, and on the global routes its
# registers arrived from 2.545 to 3.892 ns, against 2.841 to 3.201 ns on
# placement estimates. Two passes take such hops out: tree cells move to
# their loads, then single loads move to another parent.
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# a straight hop between the two points that an SRAM blocks, as counted
# by the crossings report: both within its width, one above, one below
proc across_sram {x1 y1 x2 y2} {
  global sram_boxes sram_cross_reach dbu
  set reach [expr {$sram_cross_reach * $dbu}]
  foreach box $sram_boxes {
    lassign $box xl yl xh yh
    if {min($x1, $x2) < $xl - $reach || max($x1, $x2) > $xh + $reach} {
      continue
    }
    if {max($y1, $y2) >= $yh && min($y1, $y2) <= $yl} {
      return 1
    }
  }
  return 0
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# tree buffers above an instance, up to the clock gate or port that roots
# its tree; the root's name ends the list
proc tree_ancestors {inst} {
  set chain {}
  while {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    lappend chain [$inst getName]
    set net [[$inst findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      lappend chain [$net getName]
      return $chain
    }
    set inst [$driver getInst]
  }
  lappend chain [$inst getName]
  return $chain
}

proc slow_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [sta::get_pin_error pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    if {[dict exists $corners slow]} {
      return [expr {[dict get $corners slow] * 1e9}]
    }
  }
  error "no clock arrival at $name"
}

proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc count_sram_crossings {} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [inst_centre [$driver getInst]] dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [inst_centre [$iterm getInst]] lx ly
        if {[across_sram $dx $dy $lx $ly]} {
          incr count
          break
        }
      }
    }
  }
  return $count
}

puts "clock nets across an SRAM as built: [count_sram_crossings]"

# Tree buffers and clock gates whose loads lie mostly across an SRAM move
# to those loads. The builder puts a branch buffer at the middle of its
# loads, and where that falls on an SRAM or the strip behind it,
# legalization took it into the channel on the SRAM's far side: on R021's
# tree, 37 buffers of the output stage's gated trees stood in the channel
# below u_mag1 with every load above it. Each goes to the centre of its
# loads across, pushed off any SRAM or hard blockage towards them, and
# the pass repeats, so that a parent follows its moved children. Each
# cell moves once, as a parent and child could otherwise trade sides.
set obstacles {}
set halo [expr {round($sram_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc off_obstacles {x y up} {
  global obstacles dbu
  set margin [expr {round(5 * $dbu)}]
  for {set step 0} {$step < 10} {incr step} {
    set moved 0
    foreach box $obstacles {
      lassign $box xl yl xh yh
      if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} {
        set y [expr {$up ? $yh + $margin : $yl - $margin}]
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

set relocated {}
for {set pass 1} {$pass <= $relocate_passes} {incr pass} {
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|slgcp|lgcp)_} [[$inst getMaster] getName]] || [$inst getName] in $relocated} {
      continue
    }
    set output [clock_output $inst]
    if {$output eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lassign [inst_centre $inst] bx by
    set loads 0
    set across {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      lassign [inst_centre [$iterm getInst]] lx ly
      if {[across_sram $bx $by $lx $ly]} {
        lappend across [list $lx $ly]
      }
    }
    if {2 * [llength $across] <= $loads} {
      continue
    }
    set x_sum 0
    set y_sum 0
    foreach point $across {
      incr x_sum [lindex $point 0]
      incr y_sum [lindex $point 1]
    }
    set cx [expr {$x_sum / [llength $across]}]
    set cy [expr {$y_sum / [llength $across]}]
    lassign [off_obstacles $cx $cy [expr {$cy > $by}]] nx ny
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$nx - $width / 2}] [expr {$ny - $height / 2}]
    $inst setPlacementStatus PLACED
    lappend relocated [$inst getName]
    incr count
  }
  puts "relocation pass $pass: $count tree cells moved to their loads across an SRAM"
  if {$count == 0} {
    break
  }
}
detailed_placement
puts "clock nets across an SRAM after relocation: [count_sram_crossings]"

estimate_parasitics -placement
sta::worst_slack_cmd max

# A load still across an SRAM moves to a tree buffer of the same tree on
# its own side: one that arrives no later than its driver and at most the
# window earlier, has room under the fanout limit and lies within reach,
# nearest first. Balancing follows.
# candidate parents: every tree buffer's output net
set parents {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set ancestors [tree_ancestors $inst]
  lassign [inst_centre $inst] x y
  lappend parents [list $net $x $y [lindex $ancestors end] [slow_arrival $output] $ancestors]
}

set moved 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [inst_centre [$driver getInst]] dx dy
  set root [lindex [tree_ancestors [$driver getInst]] end]
  set arrival [slow_arrival $driver]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set load_inst [$load getInst]
    lassign [inst_centre $load_inst] lx ly
    if {![across_sram $dx $dy $lx $ly]} {
      continue
    }
    set best ""
    foreach parent $parents {
      lassign $parent other x y other_root other_arrival ancestors
      if {$other eq $net || $other_root ne $root} {
        continue
      }
      if {$other_arrival > $arrival + $reparent_late || $other_arrival < $arrival - $reparent_window} {
        continue
      }
      if {[across_sram $x $y $lx $ly] || [input_loads $other] >= $cts_cluster_size} {
        continue
      }
      if {[$load_inst getName] in $ancestors} {
        continue
      }
      set distance [expr {(abs($x - $lx) + abs($y - $ly)) / double($dbu)}]
      if {$distance > $reparent_reach} {
        continue
      }
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $other $other_arrival]
      }
    }
    if {$best eq ""} {
      incr kept
      puts [format "kept across an SRAM: %s -> %s" [[$driver getInst] getName] [$load_inst getName]]
      continue
    }
    lassign $best distance other other_arrival
    $load disconnect
    $load connect $other
    incr moved
    puts [format "moved %s from %s (%.3f ns) to %s (%.3f ns, %.0f um)" [$load_inst getName] \
      [[$driver getInst] getName] $arrival [[[net_driver $other] getInst] getName] $other_arrival $distance]
  }
}

# tree buffers left without loads go, bottom up
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [input_loads $net] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set found 1
  }
}
puts "clock loads re-parented: $moved, kept across an SRAM: $kept, empty tree buffers removed: $removed"
puts "clock nets across an SRAM after re-parenting: [count_sram_crossings]"

# ----------------------------------------------------------------------------
# Gap repeaters
# ----------------------------------------------------------------------------

# A tree net still across an SRAM is routed through a gap at one of the
# SRAM's ends, and the router's Steiner tree picks that gap from where the
# net branches and not from the driver: on the first global routes of
# trial A, clknet_1_0_0_clk_core_regs went from its driver at the right end
# of u_mag1 through the gap at the left end, 0.298 pF of wire against the
# 0.115 pF of its estimate, and its 280 registers arrived 0.4 ns late. The
# loads across each SRAM now hang on a buffer of their own, placed in the
# gap at the end that makes the shorter path, just past the SRAM on their
# side, so that both nets run where the estimate counts them. A buffer's
# own net may cross the next SRAM, so the pass repeats.
proc crossed_box {x1 y1 x2 y2} {
  global sram_boxes sram_cross_reach dbu
  set reach [expr {$sram_cross_reach * $dbu}]
  set best ""
  foreach box $sram_boxes {
    lassign $box xl yl xh yh
    if {min($x1, $x2) < $xl - $reach || max($x1, $x2) > $xh + $reach} {
      continue
    }
    if {max($y1, $y2) >= $yh && min($y1, $y2) <= $yl} {
      # the SRAM nearest the driver is crossed first
      set distance [expr {abs(($yl + $yh) / 2 - $y1)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $box]
      }
    }
  }
  return [lindex $best 1]
}

set die_box [$block getDieArea]
set gap_count 0
for {set pass 1} {$pass <= $gap_passes} {incr pass} {
  set groups [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [inst_centre [$driver getInst]] dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [inst_centre [$iterm getInst]] lx ly
      set box [crossed_box $dx $dy $lx $ly]
      if {$box eq ""} {
        continue
      }
      dict lappend groups [list [$net getName] $box [expr {$ly > $dy}]] [list $iterm $lx $ly]
    }
  }
  set added 0
  dict for {key loads} $groups {
    lassign $key net_name box up
    lassign $box xl yl xh yh
    set net [$block findNet $net_name]
    lassign [inst_centre [[net_driver $net] getInst]] dx dy
    set x_sum 0
    foreach load $loads {
      incr x_sum [lindex $load 1]
    }
    set lx [expr {$x_sum / [llength $loads]}]
    set offset [expr {round((max($sram_halo, $sram_cross_reach) + $gap_margin) * $dbu)}]
    set ends {}
    if {$xl - $offset > [$die_box xMin]} {
      lappend ends [expr {$xl - $offset}]
    }
    if {$xh + $offset < [$die_box xMax]} {
      lappend ends [expr {$xh + $offset}]
    }
    set gx ""
    foreach end $ends {
      set path [expr {abs($dx - $end) + abs($end - $lx)}]
      if {$gx eq "" || $path < $best_path} {
        set gx $end
        set best_path $path
      }
    }
    set gy [expr {$up ? $yh + $offset : $yl - $offset}]
    set name clkgap_$gap_count
    incr gap_count
    incr added
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gap_buffer] $name]
    set gap_net [odb::dbNet_create $block ${name}_net]
    $gap_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $gap_net
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $gap_net
    }
    set width  [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    place_near $buffer [expr {$gx - $width / 2}] [expr {$gy - $height / 2}]
    puts [format "gap repeater %s: %d loads of %s across the SRAM at y %.0f, placed at (%.0f, %.0f) um" \
      $name [llength $loads] $net_name [expr {$yl / double($dbu)}] [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]]
  }
  global_connect
  detailed_placement
  puts "gap pass $pass: $added repeaters"
  if {$added == 0} {
    break
  }
}
puts "clock nets across an SRAM after gap repeaters: [count_sram_crossings]"

# The nets still across an SRAM are mostly the roots of gated trees and
# the upper levels, whose routes are longer than their estimate. Their
# drivers take the largest tree buffer, so the detour costs little delay.
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [[$inst getMaster] getName] eq $cts_root_buffer} {
    continue
  }
  lassign [inst_centre $inst] dx dy
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_centre [$iterm getInst]] lx ly
      if {[across_sram $dx $dy $lx $ly]} {
        $inst swapMaster [[ord::get_db] findMaster $cts_root_buffer]
        incr upsized
        break
      }
    }
  }
}
puts "drivers of clock nets across an SRAM upsized to $cts_root_buffer: $upsized"
global_connect

# ----------------------------------------------------------------------------
# Far registers
# ----------------------------------------------------------------------------

# The steps above leave some registers hanging on a tree net far from its
# driver, on a net whose other loads may be tree buffers. On R028 five
# registers sat on clknet_6_56__leaf_clk_core_regs from this stage on, up
# to 727 um from its driver: its routed wire grew to 1,835 um with the
# first ECO round, and they arrived 0.30 to 0.34 ns after the net's other
# loads, the latest registers of the block (2.80 to 3.05 ns at the slow
# corner; 2.848 ns without them). A register clock pin more than far_reach
# from its driver moves to the nearest net of the same tree whose driver
# lies at most far_ratio of that distance away, on its own side of every
# SRAM, that arrives from the old driver's time to far_late after it, and
# that drives fewer than the cluster size plus far_extra_loads pins. Where
# no such net exists, the register gets a buffer of its own beside it,
# fed from the nearest earlier net of the same tree within the same
# distance and at most far_early before the old driver, and the balancing
# below delays that branch.
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]
}

# register clock pins further than far_reach from the driver of their net,
# driven by a tree buffer: {distance pin net}
proc far_register_pins {} {
  global block dbu far_reach
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [inst_centre [$driver getInst]] dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [inst_centre $inst] lx ly
      set distance [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($dbu)}]
      if {$distance > $far_reach} {
        lappend found [list $distance $iterm $net]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $found]
}

set far_pins [far_register_pins]
puts "register clock pins more than $far_reach um from their driver: [llength $far_pins]"

set parents {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set ancestors [tree_ancestors $inst]
  lassign [inst_centre $inst] x y
  lappend parents [list $net $x $y [lindex $ancestors end] [slow_arrival $output]]
}

set far_moved 0
set far_buffered 0
set far_kept 0
set far_master [[ord::get_db] findMaster $far_buffer]
foreach far $far_pins {
  lassign $far distance load net
  set driver [net_driver $net]
  set root [lindex [tree_ancestors [$driver getInst]] end]
  set arrival [slow_arrival $driver]
  set load_inst [$load getInst]
  lassign [inst_centre $load_inst] lx ly
  set reach [expr {$distance * $far_ratio}]
  set later ""
  set earlier ""
  foreach parent $parents {
    lassign $parent other x y other_root other_arrival
    if {$other eq $net || $other_root ne $root} {
      continue
    }
    if {[input_loads $other] >= $cts_cluster_size + $far_extra_loads || [across_sram $x $y $lx $ly]} {
      continue
    }
    set hop [expr {(abs($x - $lx) + abs($y - $ly)) / double($dbu)}]
    if {$hop > $reach} {
      continue
    }
    if {$other_arrival >= $arrival && $other_arrival <= $arrival + $far_late} {
      if {$later eq "" || $hop < [lindex $later 0]} {
        set later [list $hop $other $other_arrival]
      }
    } elseif {$other_arrival < $arrival && $other_arrival >= $arrival - $far_early} {
      if {$earlier eq "" || $hop < [lindex $earlier 0]} {
        set earlier [list $hop $other $other_arrival]
      }
    }
  }
  set pin_name [$load_inst getName]/[[$load getMTerm] getName]
  if {$later ne ""} {
    lassign $later hop other other_arrival
    $load disconnect
    $load connect $other
    incr far_moved
    puts [format "far register %s: %.0f um from %s (%.3f ns), moved to %s (%.3f ns, %.0f um)" \
      $pin_name $distance [[$driver getInst] getName] $arrival [[[net_driver $other] getInst] getName] $other_arrival $hop]
  } elseif {$earlier ne ""} {
    lassign $earlier hop other other_arrival
    set name clkfar_$far_buffered
    set buffer [odb::dbInst_create $block $far_master $name]
    set far_net [odb::dbNet_create $block ${name}_net]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect $other
    [$buffer findITerm X] connect $far_net
    $load disconnect
    $load connect $far_net
    set width  [$far_master getWidth]
    set height [$far_master getHeight]
    place_near $buffer [expr {$lx - $width / 2}] [expr {$ly - $height / 2}]
    incr far_buffered
    puts [format "far register %s: %.0f um from %s (%.3f ns), buffered from %s (%.3f ns, %.0f um)" \
      $pin_name $distance [[$driver getInst] getName] $arrival [[[net_driver $other] getInst] getName] $other_arrival $hop]
  } else {
    incr far_kept
  }
}
global_connect
detailed_placement
puts "far registers: $far_moved moved, $far_buffered buffered, $far_kept kept"

# tree buffers left without loads go, bottom up
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [input_loads $net] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set found 1
  }
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The tree is balanced again on the timer's arrivals (balance_clock_tree in
# load.tcl), since the builder's own delay model left 0.74 ns between the
# earliest and latest register at the slow corner in R016.
set_propagated_clock [all_clocks]

# The builder leaves its buffers where its topology wants them, and
# legalization moved some by up to 300 um in R016, so every pass measures
# a legal placement.
detailed_placement
balance_clock_tree clk_core placement clkbalance {} detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Early SRAM taps
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin clock corner} {
  set vertex [lindex [[sta::get_pin_error pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times $clock $corner]} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  return [expr {[dict get $times $clock $corner] * 1e9}]
}

# Each SRAM gets its own buffer beside the latest clock buffer that is
# still early enough and nearest to the SRAM without an SRAM between them, so that the long wire to the
# SRAM hangs on the new buffer and not on the tree.
set core_mean [mean_clock_arrival clk_core slow]
set target    [expr {$core_mean - $sram_clock_advance}]
puts [format "clk_core mean arrival %.3f ns, SRAM target %.3f ns" $core_mean $target]

sta::worst_slack_cmd max
set candidates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[catch {clock_arrival [get_pins [$inst getName]/X] clk_core slow} arrival]} {
    continue
  }
  lassign [$output getAvgXY] found x y
  lappend candidates [list $arrival $x $y $inst]
}

foreach pin $sram_clock_pins {
  set sram [[$pin getInst] getName]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach candidate $candidates {
    lassign $candidate arrival x y inst
    if {$arrival > $target - $sram_tap_delay || $arrival < $target - $sram_tap_delay - $sram_tap_window} {
      continue
    }
    if {[llength [clock_loads [[$inst findITerm X] getNet]]] >= $cts_cluster_size} {
      continue
    }
    if {[across_sram $x $y $pin_x $pin_y]} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst $x $y]
    }
  }
  if {$best eq ""} {
    error "no clock buffer within the tap window for $sram"
  }
  lassign $best distance parent x y
  set name sram_clkbuf_[regsub -all {[^A-Za-z0-9]} $sram _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_tap_buffer] $name]
  set tap_net [odb::dbNet_create $block ${name}_net]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect [[$parent findITerm X] getNet]
  [$buffer findITerm X] connect $tap_net
  $pin connect $tap_net
  place_near $buffer $x $y
  puts [format "%-24s tapped after %-36s %6.0f um away" $sram [$parent getName] [expr {$distance / double($dbu)}]]
}
global_connect

# The taps load tree nets of the upper levels with a buffer and a long
# wire each, which makes the registers below those nets later: on R028's
# placement with the far-register step the latest register went from
# 2.700 ns after the balance to 2.754 ns in the stage's report. A second
# balance brings the rest back within the window of the new latest.
detailed_placement
balance_clock_tree clk_core placement clkrebalance {} detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Fabric tree match
# ----------------------------------------------------------------------------

# The crossing registers of both domains should see one insertion delay.
# The fabric tree is shallower, so a buffer chain goes ahead of its root.
proc crossing_latency {from to} {
  sta::worst_slack_cmd max
  set times {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                  -path_delay max -scenes slow -group_path_count 10000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $endpoint]]/CLK]
    if {$clock_pin ne ""} {
      lappend times [clock_arrival $clock_pin $to slow]
    }
  }
  if {![llength $times]} {
    error "no crossing paths from $from to $to"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The first buffer measures the delay of one, then the rest of the gap is
# filled at once, and the loop repeats until the gap is closed.
proc add_fabric_delay {count} {
  global block port_net root chain fabric_chain_buffer
  for {set index 0} {$index < $count} {incr index} {
    set name fabric_delay_$chain
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $fabric_chain_buffer] $name]
    set chain_net [odb::dbNet_create $block ${name}_net]
    $chain_net setSigType CLOCK
    $root disconnect
    $root connect $chain_net
    [$buffer findITerm X] connect $chain_net
    [$buffer findITerm A] connect $port_net
    lassign [[$root getInst] getLocation] x y
    place_near $buffer $x $y
    set root [$buffer findITerm A]
    incr chain
  }
}

set port_net [$block findNet clk_fabric]
set root [lindex [clock_loads $port_net] 0]
set chain 0
set step_delay 0.0
while {1} {
  estimate_parasitics -placement
  set core_latency   [crossing_latency clk_fabric clk_core]
  set fabric_latency [crossing_latency clk_core clk_fabric]
  puts [format "crossing registers: clk_core %.3f ns, clk_fabric %.3f ns, %d chain buffers" \
          $core_latency $fabric_latency $chain]
  set gap [expr {$core_latency - $fabric_latency}]
  if {$gap <= $fabric_match_tolerance} {
    break
  }
  if {$chain >= $fabric_chain_limit} {
    error "clk_fabric still early after $chain chain buffers"
  }
  if {$chain == 0} {
    set count 1
  } else {
    set step_delay [expr {($fabric_latency - $first_latency) / $chain}]
    set count [expr {max(1, int(($gap - $fabric_match_tolerance) / $step_delay))}]
  }
  if {$chain == 0} {
    set first_latency $fabric_latency
  }
  add_fabric_delay $count
}
global_connect

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay 2.0 -clock clk_core [get_ports {scan_en test_mode}]

detailed_placement
estimate_parasitics -placement
save_stage 4_1_tree

# ----------------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------------

file mkdir $report_dir
set report [open $report_dir/cts_tree.txt w]
foreach clock {clk_core clk_fabric} {
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
      lappend times [dict get $corners $corner]
    }
    set times [lsort -real $times]
    puts $report [format "%-10s %-5s registers %5d  min %6.3f  mean %6.3f  max %6.3f ns" $clock $corner \
      [llength $times] [expr {[lindex $times 0] * 1e9}] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}] [expr {[lindex $times end] * 1e9}]]
  }
}
foreach pin $sram_clock_pins {
  set name [[$pin getInst] getName]/A_CLK
  puts $report [format "%-28s slow %6.3f  fast %6.3f ns" $name \
    [clock_arrival [get_pins $name] clk_core slow] [clock_arrival [get_pins $name] clk_core fast]]
}
set far_pins [far_register_pins]
puts $report [format "register clock pins more than %.0f um from their driver: %d, furthest %.0f um" \
  $far_reach [llength $far_pins] [expr {[llength $far_pins] ? [lindex $far_pins 0 0] : 0}]]
close $report
puts [exec cat $report_dir/cts_tree.txt]
