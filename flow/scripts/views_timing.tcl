# ============================================================================
# views_timing.tcl : standalone SDC of a mode, Liberty of a corner
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set views_db  $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir/logs

# One session writes either the constraints of one mode, with both corners
# loaded, or the model of one corner, with that corner alone.
if {[info exists ::env(VIEWS_MODE)]} {
  set mode    $::env(VIEWS_MODE)
  set corners {slow fast}
} else {
  set mode    ""
  set corners [list $::env(VIEWS_CORNER)]
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

# With both corners in one session the model takes the slow corner's
# clock-to-output for the fast view too, so a model session defines no
# corners and reads only its own libraries and SPEF.
if {$mode ne ""} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach file $liberty($corner) {
    if {$mode ne ""} {
      read_liberty -corner $corner $file
    } else {
      read_liberty $file
    }
  }
}
read_db $views_db
foreach corner $corners {
  if {$mode ne ""} {
    read_spef -corner $corner $views_dir/xfmr_engine_$corner.spef
  } else {
    read_spef $views_dir/xfmr_engine_$corner.spef
  }
}
if {[llength [sta::scenes]] != [llength $corners]} {
  error "session holds [llength [sta::scenes]] corners, [llength $corners] expected"
}

# ----------------------------------------------------------------------------
# Standalone constraints of a mode
# ----------------------------------------------------------------------------

# Port budgets refer to the register nearest the mean clock arrival at
# both corners, which the project SDC finds from the tree with the
# procedures of the sign-off install. Written back out, the SDC names that
# register's clock pin as a reference pin and sources nothing.
if {$mode ne ""} {
  set source_sdc $project_dir/constraints/xfmr_engine_$mode.sdc
  set ::clock_tree_built 1
  read_sdc $source_sdc
  write_sdc -no_timestamp -digits 4 $views_dir/logs/xfmr_engine_${mode}_written.sdc

  set input [open $views_dir/logs/xfmr_engine_${mode}_written.sdc]
  set body  [read $input]
  close $input
  if {[regexp -line {^\s*source\s} $body]} {
    error "the written $mode SDC still sources a file"
  }

  set output [open $views_dir/xfmr_engine_$mode.sdc w]
  puts $output "# xfmr_engine $mode mode, written by flow/scripts/views_timing.tcl from"
  puts $output "# constraints/[file tail $source_sdc], which gives the reason for each exception."
  puts $output "# Port delays count from the clock arrival at the reference pin, a"
  puts $output "# register near the mean arrival of its tree at both corners."
  if {$mode eq "func"} {
    puts $output "# Paths between clk_core and clk_fabric carry 0.10 ns more setup and hold"
    puts $output "# uncertainty than the rest for the skew between the two clock pins. The"
    puts $output "# chip must hold that skew within 0.10 ns at every corner."
  } else {
    puts $output "# Both clock pins run at 20 MHz in phase, and no uncertainty is added"
    puts $output "# for the skew between them. The chip's 0.10 ns limit on that skew from"
    puts $output "# the func mode still applies."
  }
  puts $output ""
  puts -nonewline $output $body
  close $output
  puts "constraints: wrote $views_dir/xfmr_engine_$mode.sdc"
}

# ----------------------------------------------------------------------------
# Liberty model of a corner
# ----------------------------------------------------------------------------

# The model is written from the standalone func SDC without its driving
# cells and loads. A driving cell's delay would go into every arc, the
# clock insertion too, and the chip's own driver would then count a second
# time. The model holds no port load, and a load set after the SPEF is read
# is timed wrongly until the SPEF is read again.
if {$mode eq ""} {
  set corner [lindex $corners 0]
  set input  [open $views_dir/xfmr_engine_func.sdc]
  set body   [read $input]
  close $input
  set sdc_file $views_dir/logs/xfmr_engine_model_$corner.sdc
  set output [open $sdc_file w]
  puts $output "# xfmr_engine_func.sdc without set_driving_cell and set_load, for the $corner model"
  foreach command [split [string map [list "\\\n" " "] $body] "\n"] {
    if {![regexp {^\s*(set_driving_cell|set_load)\s} $command]} {
      puts $output $command
    }
  }
  close $output
  read_sdc $sdc_file

  write_timing_model -library_name xfmr_engine_$corner -cell_name xfmr_engine \
    $views_dir/xfmr_engine_$corner.lib
  puts "model: wrote $views_dir/xfmr_engine_$corner.lib with the $corner corner alone"
}
