# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

# One round on extracted parasitics: setup, then hold, with both corners
# loaded. The stage runs two rounds, since nets that the first round adds
# are repaired on estimates and route differently. Only new, resized and
# moved cells are legalized. The wires of every net whose pins changed are
# taken out and routed again, then the antenna rounds and fill follow as
# in detailed routing.

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/settings_eco.tcl
set ::clock_tree_built 1
set eco_round $::env(ECO_ROUND)
open_stage $db_dir/$::env(ECO_SOURCE).odb

# scan paths get hold repair, as at global route
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay 2.0 -clock clk_core [get_ports {scan_en test_mode}]

# Fill comes out first, since any edit after the parasitics are read
# leaves them inconsistent for the repair commands (EST-0104)
remove_fillers
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Snapshot: placement and pins of every net before repair
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Signal nets of two or more pins without a wire; with guides set, those
# that have no route guide either (after the global route)
proc open_nets {guides} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      continue
    }
    if {$guides && [llength [$net getGuides]]} {
      continue
    }
    lappend names [$net getName]
  }
  return $names
}

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set before_inst [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [inst_state $inst]
}
set before_net [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_net [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Antenna diodes out of the repair's sight
# ----------------------------------------------------------------------------

# repair_design counts an antenna diode as a load against Liberty's fanout
# limit of 8; sign-off counts it aside. On R025's routes, trial F, the read
# data register u_mag1.rdata[20] drove nine pins, two of them diodes:
# each round put one more fanout buffer beside the driver, each of them
# drove part of the same 500 um spread of loads, and after three rounds
# the path missed by 0.979 ns behind three buffers on 0.26 to 0.33 pF
# each. The diodes are taken off their nets for the repair and put back
# on the same nets, those of untouched nets after the incremental global
# route, so that no net is touched by it.
set diode_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $antenna_diode} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend diode_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "eco: [llength $diode_pins] antenna diodes off their nets for the repair"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
if {$eco_round == 1} {
  buffer_ports -inputs -outputs -buffer_cell $eco_port_buffer
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Some upper tree buffers also drive a few registers far from them, whose
# clock slew then misses its limit. Those registers, listed with the
# extraction, move behind a buffer of their own at their centre, and timing
# repair sees the added delay.
set far_pins [dict create]
set list [open $build_dir/eco/clock_leaves.txt]
while {[gets $list line] >= 0} {
  lassign $line net_name inst_name
  dict lappend far_pins $net_name [[$block findInst $inst_name] findITerm CLK]
}
close $list

# The slow pins of one net are grouped by place first: where they lay up to
# 940 um apart, one buffer at their centre drove them all from midway and
# the same pins came back in the next round behind a second buffer, and
# on R024's routes the registers behind such stacked leaves were the latest
# of the block (3.69 ns against a mean of 2.82 ns). A group is split along
# the longer side of its box at the widest gap while that side exceeds
# eco_leaf_span um.
proc leaf_groups {pins} {
  global eco_leaf_span dbu
  set xs [lmap p $pins {lindex $p 0}]
  set ys [lmap p $pins {lindex $p 1}]
  set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {max($width, $height) <= $eco_leaf_span || [llength $pins] < 2} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $pins]
  set best 1
  set best_gap -1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $best_gap} {
      set best_gap $gap
      set best $index
    }
  }
  return [concat [leaf_groups [lrange $sorted 0 [expr {$best - 1}]]] \
                 [leaf_groups [lrange $sorted $best end]]]
}

set leaf_count 0
dict for {net_name far} $far_pins {
  set pins {}
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $y $iterm]
  }
  foreach group [leaf_groups $pins] {
    set x_sum 0
    set y_sum 0
    foreach pin $group {
      incr x_sum [lindex $pin 0]
      incr y_sum [lindex $pin 1]
    }
    set name clkleaf${eco_round}_$leaf_count
    incr leaf_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_clock_buffer] $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm X] connect $leaf_net
    foreach pin $group {
      set iterm [lindex $pin 2]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}
global_connect
puts "eco: $leaf_count clock leaf buffers added"

# ----------------------------------------------------------------------------
# Slew and capacitance on extracted wires
# ----------------------------------------------------------------------------

# repair_design judges wires from placement, so it leaves the misses that
# only the extracted, detoured routes show (R011: a nand4_1 on 0.20 pF, an
# SRAM data pin at 1.1 ns). A weak driver gets a buffer beside it, and each
# failing load of a strong driver gets one beside the load.
proc add_buffer {name location net loads} {
  global block eco_electrical_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_electrical_buffer] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# A buffer beside a weak driver takes the driver's place on its net, and
# the driver moves to the short new net. The routed net keeps its name and
# so its extracted parasitics, which still describe it. The other way round
# (R025), the driver kept the name and with it the extracted load of the
# whole route, 0.302 pF on a net to a buffer beside it, and the repair
# worked against that load.
proc add_driver_buffer {name location net driver} {
  global block eco_electrical_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_electrical_buffer] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $driver disconnect
  $driver connect $new_net
  [$buffer findITerm A] connect $new_net
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

set miss_nets [dict create]
set list [open $build_dir/eco/electrical.txt]
while {[gets $list line] >= 0} {
  lassign $line net_name inst_name pin_name
  dict lappend miss_nets $net_name [[$block findInst $inst_name] findITerm $pin_name]
}
close $list

set electrical_count 0
dict for {net_name iterms} $miss_nets {
  set net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set driver_cell [[[$driver getInst] getMaster] getName]
  if {$driver_cell eq $sram_master || [regexp {_[12]$} $driver_cell]} {
    lassign [$driver getAvgXY] found x y
    add_driver_buffer eco${eco_round}_drive_$electrical_count [list $x $y] $net $driver
    incr electrical_count
    continue
  }
  foreach iterm [lsort -unique $iterms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    add_buffer eco${eco_round}_load_$electrical_count [list $x $y] $net [list $iterm]
    incr electrical_count
  }
}
global_connect
puts "eco: $electrical_count buffers for slew and capacitance"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Nets that an edit or a repair changes are estimated from placement; every
# other net keeps its extracted parasitics
estimate_parasitics -placement
read_spef -corner slow $build_dir/eco/slow.spef
read_spef -corner fast $build_dir/eco/fast.spef
report_stage_timing eco${eco_round}_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -max_wire_length $max_wire_length

# Buffer removal merges two routed nets, and incremental global routing
# then stops with GRT-0703 (R011), so existing buffers stay
set setup_args [list -setup_margin $eco_setup_margin]
if {$eco_round == $eco_last_round} {
  set setup_args [list -setup_margin $eco_last_setup_margin]
  if {!$eco_last_pin_swap} {
    lappend setup_args -skip_pin_swap
  }
}
# The rebuffering builds a net's tree from its global route, and stops the
# repair with RSZ-0074 where it cannot reach every load cell from the
# driver's: in the second round of commit e370cbb's build on net21225, a
# buf_2 and two o21ai_1 loads within 8 um, one load in the driver's 7.2 um
# routing cell and one in the cell below ("found route to 1 pins,
# expected 2"). The repair then goes on from where it stopped, without
# buffering, and the log says so.
set repair_args [list -setup {*}$setup_args -repair_tns 100 \
  -max_passes $eco_max_passes -skip_last_gasp -skip_buffer_removal]
if {[catch {repair_timing {*}$repair_args} message]} {
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  puts "eco: setup repair stopped with RSZ-0074, repeated without buffering"
  repair_timing {*}$repair_args -skip_buffering
}

# The setup repair can string one-input buffers in a row along one path:
# in R025's second round 64 of them (rebuffer30288 to rebuffer29458) along
# an integrator path, which the estimates passed at -0.656 ns and the next
# extraction read at -3.238 ns. Each inner buffer of such a chain that this
# round made (a buffer from the repair both before and after it) comes out
# again before legalization. Its nets are new in the round and unrouted, so
# their merging leaves incremental routing consistent.
set chained {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match rebuffer* $name] || [dict exists $before_inst $name]} {
    continue
  }
  set upstream 0
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    set other [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] && [string match rebuffer* $other]
        && ![dict exists $before_inst $other]} {
      set upstream 1
    }
  }
  set downstream 0
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    set other [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [string match rebuffer* $other]
        && ![dict exists $before_inst $other]} {
      set downstream 1
    }
  }
  if {$upstream && $downstream && [llength [$output getITerms]] == 2} {
    lappend chained $name
  }
}
# They come out by hand, not by remove_buffers: that command merges the
# buffer's two nets (dbNet::mergeNet), and global routing's merge hook then
# took the surviving net as routed. In R026's first round net30099, the
# survivor of one such merge, got no guide and no wire, and only sign-off
# found the open. Here each load moves onto the buffer's input net, which
# marks that net for the incremental route like any other new connection,
# and the buffer and its emptied output net are deleted.
foreach name $chained {
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  foreach iterm $loads {
    $iterm connect $in_net
  }
}
puts "eco: [llength $chained] inner buffers of new rebuffer chains removed"
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
report_stage_timing eco${eco_round}_repaired

# A diode whose net the repair took away goes with it. The others go back
# on their nets after the reroute is set up (below).
set diode_kept {}
set diode_lost 0
set diode_names [dict create]
foreach pair $diode_pins {
  lassign $pair iterm name
  if {[$block findNet $name] eq "NULL"} {
    odb::dbInst_destroy [$iterm getInst]
    incr diode_lost
  } else {
    lappend diode_kept $pair
    dict lappend diode_names $name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
puts "eco: $diode_lost antenna diodes removed with their net"

# Cells that kept their master and place are locked, so that legalization
# moves only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_inst $name] && [dict get $before_inst $name] eq [inst_state $inst]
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

# ----------------------------------------------------------------------------
# Reroute the changed nets
# ----------------------------------------------------------------------------

set changed_insts 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_inst $name] && [dict get $before_inst $name] eq [inst_state $inst]} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  if {[dict exists $diode_names $name]} {
    set pins [lsort [concat $pins [dict get $diode_names $name]]]
  }
  if {![dict exists $before_net $name] || [dict get $before_net $name] ne $pins} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed_insts cells new, resized or moved; [dict size $touched] nets touched, $destroyed wires taken out"

# The diodes of touched nets go back on now, so that the new routes reach
# them; the others after the incremental global route, so that their nets
# keep their routes. R026 put every diode back before legalization, inside
# the incremental window, and each of its rounds' detailed routing started
# at over 6,000 violations (not shown to be the cause).
set diode_late {}
foreach pair $diode_kept {
  lassign $pair iterm name
  if {[dict exists $touched $name]} {
    $iterm connect [$block findNet $name]
  } else {
    lappend diode_late $pair
  }
}

global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/eco${eco_round}_congestion.rpt
set unguided [open_nets 1]
if {[llength $unguided]} {
  puts "eco: ERROR [llength $unguided] signal nets without wire or guide after the global route: [lrange $unguided 0 19]"
  exit 1
}
global_connect
foreach pair $diode_late {
  lassign $pair iterm name
  $iterm connect [$block findNet $name]
}
puts "eco: [llength $diode_kept] antenna diodes back on their nets, [llength $diode_late] after the global route"

set_thread_count $route_threads
set route_args [list -output_drc $report_dir/eco${eco_round}_drc.rpt -verbose 1]
detailed_route {*}$route_args

for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {![check_antennas]} {
    break
  }
  repair_antennas $antenna_diode
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/eco${eco_round}_antennas.txt
set unrouted [open_nets 0]
if {[llength $unrouted]} {
  puts "eco: ERROR [llength $unrouted] signal nets without wire after detailed routing: [lrange $unrouted 0 19]"
  exit 1
}

filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage $::env(ECO_TARGET)
