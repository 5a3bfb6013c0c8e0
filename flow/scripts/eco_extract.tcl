# ============================================================================
# eco_extract.tcl : parasitics of the routed database for the ECO stage
# ============================================================================

# Run in a session of its own: extraction drops the router's patches, so
# the database read here is never written back. The slow corner takes the
# capacitance 12% over nominal and the fast corner 12% under it, as the
# sign-off extraction does for this kit, with nominal resistance.

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/settings_eco.tcl
set ::clock_tree_built 1
open_stage $db_dir/$::env(ECO_SOURCE).odb

file mkdir $build_dir/eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules

# adjust_rc scales from the factor that it applied last, not from nominal
foreach {corner factor} $eco_rc_factors {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $build_dir/eco/$corner.spef
  puts "eco: wrote $build_dir/eco/$corner.spef with [format %.2f $factor] of nominal capacitance"
}

# ----------------------------------------------------------------------------
# Clock pins over the slew limit
# ----------------------------------------------------------------------------

read_spef -corner slow $build_dir/eco/slow.spef
read_spef -corner fast $build_dir/eco/fast.spef
set list [open $build_dir/eco/clock_leaves.txt w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin ne "" && [get_property $pin slew_max] > $eco_clock_slew} {
    puts $list [list [[$iterm getNet] getName] [$inst getName]]
    incr count
  }
}
close $list
puts "eco: $count register clock pins over [format %.3f $eco_clock_slew] ns at the slow corner"

# ----------------------------------------------------------------------------
# Slew and capacitance misses
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]

set list [open $build_dir/eco/electrical.txt w]
set count 0
foreach line [split $violations "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getNet] ne "NULL"} {
    puts $list [list [[$iterm getNet] getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    incr count
  }
}
close $list
puts "eco: $count pins over their slew or capacitance limit"

# ----------------------------------------------------------------------------
# Port registers far from the mean clock arrival
# ----------------------------------------------------------------------------

# Each such flip-flop is listed with the nearest buffer of its own tree
# that arrives one buffer delay ahead of the mean and has room for a load.
# The ECO puts a buffer of its own beside the flip-flop, fed from there.
# Trees are told apart by the root net in the tree builder's net names,
# traced back through leaf buffers, so a gated register stays behind its
# gate.
set block [ord::get_db_block]
set core_mean [mean_clock_arrival clk_core slow]
set clock_ports [get_ports {clk_core clk_fabric}]
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend data_inputs $port
  }
}
set port_pins [concat \
  [get_fanout -from $data_inputs -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]]

proc tree_root {net} {
  for {set depth 0} {$depth < 4 && ![string match clknet_* [$net getName]]} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  if {![string match clknet_* [$net getName]]} {
    return ""
  }
  return [regsub {^clknet_(leaf_)?([0-9]+_)+(_?leaf_)?} [$net getName] ""]
}

proc slow_arrival {pin_name} {
  set vertex [lindex [[sta::get_pin_error pin $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times clk_core slow]} {
    return ""
  }
  return [expr {[dict get $times clk_core slow] * 1e9}]
}

set taps {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > $cts_cluster_size} {
    continue
  }
  set arrival [slow_arrival [$inst getName]/X]
  if {$arrival eq "" || abs($arrival + $eco_port_tap_delay - $core_mean) > $eco_port_tap_window} {
    continue
  }
  lassign [$output getAvgXY] found x y
  lappend taps [list $x $y $inst [tree_root $net]]
}

set list [open $build_dir/eco/port_registers.txt w]
set count 0
set port_registers {}
foreach pin $port_pins {
  if {![catch {get_cells -quiet -of_objects $pin} cell] && $cell ne ""} {
    lappend port_registers [[sta::sta_to_db_inst $cell] getName]
  }
}
foreach inst_name [lsort -unique $port_registers] {
  set inst [$block findInst $inst_name]
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  set root [tree_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    continue
  }
  set arrival [slow_arrival $inst_name/CLK]
  if {$arrival eq "" || abs($arrival - $core_mean) <= $eco_port_skew} {
    continue
  }
  lassign [[$inst findITerm CLK] getAvgXY] found reg_x reg_y
  set best ""
  foreach tap $taps {
    lassign $tap x y tap_inst tap_root
    if {$tap_root ne $root} {
      continue
    }
    set distance [expr {abs($x - $reg_x) + abs($y - $reg_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $tap_inst]
    }
  }
  if {$best ne ""} {
    puts $list [list $inst_name [[lindex $best 1] getName]]
    puts [format "eco: port register %s at %.3f ns (mean %.3f) moves to %s" $inst_name $arrival $core_mean [[lindex $best 1] getName]]
    incr count
  }
}
close $list
puts "eco: $count port registers to move"
