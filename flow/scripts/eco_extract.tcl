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

