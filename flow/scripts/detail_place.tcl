# ============================================================================
# detail_place.tcl : electrical repair, legal placement and placed timing
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_stage $db_dir/3_2_scan.odb

# The flow times scan_en and test_mode as data, so that repair buffers their
# nets (over 7,000 scan enables, the reset bypass and the SRAM enable gates)
# and hold repair later sees the shift paths. Under case analysis the resizer
# leaves a constant net alone. Sign-off holds both per mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay 2.0 -clock clk_core [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------

# SRAM inputs allow 0.6 ns of slew, which placement estimates only roughly
estimate_parasitics -placement
repair_design -slew_margin 10
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_3_place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# timing as the func mode is signed off
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set report [open $report_dir/place_timing.txt w]
puts $report [format "%-24s %10.3f ns" "setup WNS, slow" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $report [format "%-24s %10.3f ns" "setup TNS, slow" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $report [format "%-24s %10.3f ns" "hold WNS, fast"  [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts $report [format "%-24s %10d"      "setup violators" [sta::endpoint_violation_count max]]
puts $report ""

# Worst paths, one line per family: start and end named without bit
# indices, with the count of failing endpoints in the family.
puts $report [format "%-8s %-8s %-6s %-6s  %-44s %s" slack arrival levels ends startpoint endpoint]
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
  -endpoint_path_count 1 -sort_by_slack]
set families [dict create]
foreach path $paths {
  set start  [regsub -all {\[\d+\]} [get_full_name [get_property $path startpoint]] {[*]}]
  set end    [regsub -all {\[\d+\]} [get_full_name [get_property $path endpoint]] {[*]}]
  set family [list $start $end]
  if {[dict exists $families $family]} {
    if {[get_property $path slack] < 0} {
      dict with families $family {
        incr ends
      }
    }
    continue
  }
  set levels 0
  set points [get_property $path points]
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    if {![string match sg13g2_buf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr levels
    }
  }
  dict set families $family [dict create slack [get_property $path slack] \
    arrival [get_property [lindex $points end] arrival] levels $levels ends 1]
}
foreach family [lrange [dict keys $families] 0 9] {
  dict with families $family {
    puts $report [format "%8.3f %8.3f %6d %6d  %-44s %s" $slack $arrival $levels $ends {*}$family]
  }
}
close $report
puts [exec cat $report_dir/place_timing.txt]

report_design_area
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $report_dir/place_paths_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout} -digits 3 > $report_dir/place_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

set ::picture_dir $report_dir
gui::show "source $project_dir/flow/scripts/pictures.tcl" false
