# ============================================================================
# scan.tcl : scan chains stitched by placement, one clock per chain
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_stage $db_dir/3_1_global.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock [source_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "[$inst getName] has no clock port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Flops are visited in rows of 40 um, alternately left to right and right to
# left, and each domain's order is cut into equal chains, so every chain
# covers one compact part of the block.
set band [expr {40 * $dbu}]
set ordered [dict create]
dict for {clock flops} $domains {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  dict set ordered $clock $order
}

set chains [dict create]
foreach clock [lsort -unique [dict values $scan_chains]] {
  set ports {}
  dict for {port port_clock} $scan_chains {
    if {$port_clock eq $clock} {
      lappend ports $port
    }
  }
  set order [dict get $ordered $clock]
  set count [llength $ports]
  set total [llength $order]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    dict set chains [lindex $ports $index] [lrange $order $first $last]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set enable_net [[$block findBTerm scan_en] getNet]
set buffer     [[ord::get_db] findMaster sg13g2_buf_1]

set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %-11s %7s  %-40s %s" chain clock flops first last]

dict for {port chain} $chains {
  # A first synchronizer stage may sit anywhere but at the end of a chain,
  # so it is swapped with its neighbour there.
  foreach stage $scan_first_stages {
    if {[string match "$stage\$*" [[lindex $chain end] getName]]} {
      set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
  }

  set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable_net
    set previous [[$inst findITerm Q] getNet]
  }

  # the tie cell that held the port low gives way to a buffer from the last flop
  set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_tielo"} {
      error "scan_out\[$port\] is driven by [[$iterm getInst] getName], not by a tie cell"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  set last [lindex $chain end]
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$port"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
  $out_buffer setLocation {*}[$last getLocation]
  $out_buffer setPlacementStatus PLACED

  puts $report [format "%-6s %-11s %7d  %-40s %s" $port [dict get $scan_chains $port] \
    [llength $chain] [[lindex $chain 0] getName] [$last getName]]
}
close $report
puts [exec cat $report_dir/scan_chains.txt]

global_connect

save_stage 3_2_scan
