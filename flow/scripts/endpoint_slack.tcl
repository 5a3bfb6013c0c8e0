# ============================================================================
# endpoint_slack.tcl : worst setup endpoints of one stage, slow corner
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl

proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db_file  [input SLACK_DB]
set spef     [input SLACK_SPEF]
set estimate [input SLACK_ESTIMATE global_routing]
set out_file [input SLACK_OUT]
set count    [input SLACK_COUNT 200]

foreach {value message} [list \
  [expr {$db_file ne "" && [file isfile $db_file]}] "database '$db_file' (SLACK_DB) does not exist" \
  [expr {$spef eq "" || [file isfile $spef]}]       "SPEF '$spef' (SLACK_SPEF) does not exist" \
  [expr {$estimate in {placement global_routing}}]  "estimate '$estimate' is neither placement nor global_routing" \
  [expr {$out_file ne ""}]                          "no output file (SLACK_OUT)"] {
  if {!$value} {
    puts "endpoint_slack: FAIL $message"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Session of the slow corner, func mode as signed off
# ----------------------------------------------------------------------------

define_corners slow
foreach file $liberty(slow) {
  read_liberty -corner slow $file
}
read_db $db_file
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set rc_factors [list slow [dict get $rc_factors slow]]
scale_wire_capacitance

if {$spef ne ""} {
  read_spef -corner slow $spef
} else {
  estimate_parasitics -$estimate
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  puts "endpoint_slack: FAIL no setup paths found"
  exit 1
}
set report [open $out_file w]
foreach path $paths {
  puts $report [format "%-80s %8.3f" [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}
close $report
puts "endpoint_slack: [llength $paths] endpoints written to $out_file"
