# ============================================================================
# final.tcl : final database, netlist, DEF and routed timing
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set ::clock_tree_built 1
open_stage $db_dir/5_6_drc.odb

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
global_connect
write_db      $build_dir/6_final.odb
write_def     $synth_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# Each corner reads the extraction scaled as sign-off scales it, 1.12 of
# nominal capacitance at the slow corner and 0.88 at the fast one: R022's
# report, with nominal capacitance at both corners, read +0.248 ns where
# sign-off read -0.118 ns. The tree check reads the same files.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
foreach {corner factor} $rc_factors {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $build_dir/6_final_$corner.spef
}
foreach {corner factor} $rc_factors {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
report_stage_timing final

report_design_area
report_clock_skew > $report_dir/final_skew.txt

# Insertion delay of each tree at the registers and the SRAM clock pins
set report [open $report_dir/final_tree.txt w]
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
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set vertex [lindex [[sta::get_pin_error pin [$inst getName]/A_CLK] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  puts $report [format "%-28s slow %6.3f  fast %6.3f ns" [$inst getName]/A_CLK \
    [expr {[dict get $times clk_core slow] * 1e9}] [expr {[dict get $times clk_core fast] * 1e9}]]
}
close $report
puts [exec cat $report_dir/final_tree.txt]

# Worst setup and hold between the two clocks
set report [open $report_dir/final_crossings.txt w]
foreach {from to} {clk_fabric clk_core clk_core clk_fabric} {
  foreach {corner delay} {slow max fast min slow min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -scenes $corner]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $report [format "%-10s to %-10s %-5s %-5s %8s ns" $from $to $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
  }
}
close $report
puts [exec cat $report_dir/final_crossings.txt]

# Hold buffers in front of SRAM inputs, counted back from each pin
set block [ord::get_db_block]
set sram_hold 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match hold* [$driver getName]]} {
        break
      }
      incr sram_hold
      set net [[$driver findITerm A] getNet]
    }
  }
}
set report [open $report_dir/final_sram_hold.txt w]
puts $report "hold buffers on SRAM inputs: $sram_hold"
close $report
report_power -corner slow > $report_dir/final_power.txt

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

set ::picture_dir   $report_dir
set ::picture_stage final
gui::show "source $project_dir/flow/scripts/pictures.tcl" false
