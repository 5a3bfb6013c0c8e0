# ============================================================================
# check_liberty.tcl : Liberty models against the netlist and the timer
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl

set netlist_file   $::env(LIBERTY_NETLIST)
set model_files    [list slow $::env(LIBERTY_SLOW) fast $::env(LIBERTY_FAST)]
set reference_file $::env(LIBERTY_REFERENCE)

# The model writer reproduces the timer to about 0.1 ps on the same
# database, corner and parasitics. A slow model written from nominal wire
# capacitance moved 424 of its 434 link figures by 31 to 132 ps on a placed
# database with estimated wires, so 20 ps passes the one and fails the
# other.
set tolerance 0.020

# port pattern and the clock of its arcs
set clocked_ports {
  sv_*     clk_core
  sh_*     clk_core
  sm_*     clk_core
  s_axi_*  clk_fabric
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------

# port bit -> direction, from the declarations of the top module
set ports [dict create]
set input [open $netlist_file]
set text  [read $input]
close $input
foreach {all direction first last name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $text] {
  if {$first eq ""} {
    dict set ports $name $direction
    continue
  }
  set step [expr {$last >= $first ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    dict set ports "$name\[$bit\]" $direction
  }
}

# Ports without a path need no arc: an input that no pin reads, and an
# output tied to a constant
set connected [dict create]
foreach {all name} [regexp -all -inline {\(\s*([^\s()]+)\s*\)} $text] {
  dict set connected $name 1
}
set constant [dict create 1'b0 1 1'b1 1]
foreach {all name} [regexp -all -inline {\.L_(?:HI|LO)\(\s*([^\s()]+)\s*\)} $text] {
  dict set constant $name 1
}
foreach {all name value} [regexp -all -inline -line {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $text] {
  dict set connected $value 1
  if {[dict exists $constant $value]} {
    dict set constant $name 1
  }
}
set pathless {}
dict for {name direction} $ports {
  if {($direction eq "input" && ![dict exists $connected $name])
      || ($direction eq "output" && [dict exists $constant $name])} {
    lappend pathless $name
  }
}
unset text connected
puts "netlist: [dict size $ports] port bits in [file tail $netlist_file]"
if {[llength $pathless]} {
  puts "note: [llength $pathless] ports unread or tied off, which need no arc ([join $pathless { }])"
}

# ----------------------------------------------------------------------------
# Liberty models
# ----------------------------------------------------------------------------

# Model as a dict: library attributes, and pins by name with their
# direction and timing groups. Each timing group holds related_pin,
# timing_type and its tables, each table an index and a list of values.
proc read_model {file} {
  set input [open $file]
  set text  [read $input]
  close $input
  regsub -all {/\*.*?\*/} $text " " text
  set text [string map [list "\\\n" " "] $text]

  set model [dict create pins {}]
  set stack {}
  set pattern {([A-Za-z_]\w*)\s*\(([^()]*)\)\s*\{|(\})|([A-Za-z_]\w*)\s*:\s*([^;\n]*?)\s*;|([A-Za-z_]\w*)\s*\(([^()]*)\)\s*;}
  foreach {all group arguments close attribute value complex complex_arguments} \
      [regexp -all -inline $pattern $text] {
    set context [lindex $stack end 0]
    if {$group ne ""} {
      set name [string trim $arguments "\" "]
      lappend stack [list $group $name]
      switch $group {
        cell {
          dict set model cell $name
        }
        bus {
          set bus_direction ""
        }
        pin {
          set pin $name
          set pin_direction [expr {$context eq "bus" ? $bus_direction : ""}]
          set arcs {}
        }
        timing {
          set arc [dict create related_pin "" timing_type "" tables {}]
        }
        default {
          if {$context eq "timing"} {
            set table [dict create index {} values {}]
          }
        }
      }
    } elseif {$close ne ""} {
      lassign [lindex $stack end] group name
      set stack [lrange $stack 0 end-1]
      set context [lindex $stack end 0]
      if {$group eq "pin"} {
        dict set model pins $pin [dict create direction $pin_direction arcs $arcs]
      } elseif {$group eq "timing"} {
        lappend arcs $arc
      } elseif {$context eq "timing"} {
        dict set arc tables $group $table
      }
    } elseif {$attribute ne ""} {
      set value [string trim $value "\" "]
      switch $context {
        library {
          dict set model $attribute $value
        }
        bus {
          if {$attribute eq "direction"} {
            set bus_direction $value
          }
        }
        pin {
          if {$attribute eq "direction"} {
            set pin_direction $value
          }
        }
        timing {
          dict set arc $attribute $value
        }
      }
    } elseif {$complex ne ""} {
      set numbers [split [string map {"\"" "" " " ""} $complex_arguments] ,]
      if {$context eq "library"} {
        dict set model $complex $numbers
      } elseif {[lindex $stack end-1 0] eq "timing" && $complex in {index_1 values}} {
        dict set table [expr {$complex eq "index_1" ? "index" : "values"}] $numbers
      }
    }
  }
  return $model
}

# Timing groups of a pin of the given type and related pin
proc find_arcs {model pin type related} {
  set found {}
  foreach arc [dict get $model pins $pin arcs] {
    if {[dict get $arc timing_type] eq $type && [dict get $arc related_pin] eq $related} {
      lappend found $arc
    }
  }
  return $found
}

# Table value at a load, linear between index points and beyond the ends.
# A constraint table gives its first value, at the smallest transition.
proc table_value {table {load ""}} {
  set values [dict get $table values]
  set index  [dict get $table index]
  if {$load eq "" || [llength $values] == 1} {
    return [lindex $values 0]
  }
  if {[llength $index] != [llength $values]} {
    error "table of [llength $values] values on an index of [llength $index]"
  }
  set segment 0
  while {$segment < [llength $index] - 2 && $load > [lindex $index $segment+1]} {
    incr segment
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index $segment+1]
  set y0 [lindex $values $segment]
  set y1 [lindex $values $segment+1]
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# Characterization point of each corner, from the name of its standard
# cell library (sg13g2_stdcell_slow_1p08V_125C.lib)
proc corner_conditions {corner} {
  set file [file tail [lindex $::liberty($corner) 0]]
  if {![regexp {_(\d+)p(\d+)V_(m?)(\d+)C\.lib$} $file -> volts decimals minus degrees]} {
    error "no voltage and temperature in the name $file"
  }
  list "$volts.$decimals" [expr {$minus eq "m" ? -$degrees : $degrees}]
}

set models [dict create]
foreach {corner file} $model_files {
  set model [read_model $file]
  dict set models $corner $model
  puts "$corner model: [dict size [dict get $model pins]] pins in [file tail $file]"
}

# ----------------------------------------------------------------------------
# Timing run at the slow corner
# ----------------------------------------------------------------------------

# Link figures of the database at the slow corner, as the model defines
# them: setup from an input at time zero to the capture edge, and the
# arrival at an output after the launch edge, both with ideal clock pins
# and without driving cells or loads. The model holds neither the OCV
# derates nor the clock uncertainty, which the chip's own timing applies,
# so the run leaves them out too.
proc is_link {name} {
  string match {s[vhm]_*} $name
}

if {[info exists ::env(LIBERTY_DB)]} {
  foreach file $liberty(slow) {
    read_liberty $file
  }
  read_db $::env(LIBERTY_DB)
  read_spef $::env(LIBERTY_SPEF)

  set input [open $::env(LIBERTY_SDC)]
  set body  [read $input]
  close $input
  set sdc_file [file rootname $reference_file].sdc
  set output [open $sdc_file w]
  puts $output "# [file tail $::env(LIBERTY_SDC)] without drive, load, port delays, derates and uncertainty"
  foreach command [split [string map [list "\\\n" " "] $body] "\n"] {
    if {![regexp {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay|set_timing_derate|set_clock_uncertainty)\s} $command]} {
      puts $output $command
    }
  }
  close $output
  read_sdc $sdc_file

  set scene [lindex [sta::scenes] 0]
  set link_inputs  {}
  set link_outputs {}
  dict for {name direction} $ports {
    if {![is_link $name]} {
      continue
    }
    if {$direction eq "input"} {
      lappend link_inputs $name
    } else {
      lappend link_outputs $name
    }
  }

  # clock to output, before any input carries a delay
  set figures {}
  set_output_delay 0.0 -clock clk_core [get_ports $link_outputs]
  foreach name $link_outputs {
    set port  [get_ports $name]
    set times {}
    foreach edge {rise fall} {
      set paths [find_timing_paths -${edge}_to $port -path_delay max]
      if {[llength $paths]} {
        lappend times [format %.4f [sta::time_sta_ui [[lindex $paths 0] data_arrival_time]]]
      } else {
        lappend times -
      }
    }
    set net  [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
    set load [format %.5f [sta::capacitance_sta_ui [$net capacitance $scene max]]]
    lappend figures [list $name clock_to_output {*}$times $load]
  }

  # Setup before the capture edge. The input switches at the rising edge
  # at zero, and the register captures at the next one, a period later.
  set_input_delay 0.0 -clock clk_core [get_ports $link_inputs]
  set core_clock [get_clocks clk_core]
  foreach name $link_inputs {
    set port  [get_ports $name]
    set times {}
    foreach edge {rise fall} {
      set paths [find_timing_paths -${edge}_from $port -rise_to $core_clock -path_delay max]
      if {[llength $paths]} {
        set path    [lindex $paths 0]
        set capture [expr {[[$path target_clk_edge] time] + [$core_clock period]}]
        lappend times [format %.4f [sta::time_sta_ui [expr {$capture - [$path slack]}]]]
      } else {
        lappend times -
      }
    }
    lappend figures [list $name setup {*}$times -]
  }

  set output [open $reference_file w]
  puts $output "# link figures of [file tail $::env(LIBERTY_DB)] at the slow corner, by flow/check_liberty.tcl"
  puts $output "# ns, and pF of the output net"
  puts $output [format "%-16s  %-15s  %9s  %9s  %8s" port figure rise fall load]
  foreach figure $figures {
    puts $output [format "%-16s  %-15s  %9s  %9s  %8s" {*}$figure]
  }
  close $output
  puts "timing run: [llength $link_inputs] link inputs and [llength $link_outputs] link outputs, figures in $reference_file"
}

# port -> {figure rise fall load}
set reference [dict create]
set input [open $reference_file]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(#|$)} $line] || [lindex $line 0] eq "port"} {
    continue
  }
  dict set reference [lindex $line 0] [lrange $line 1 4]
}
close $input

# ----------------------------------------------------------------------------
# Ports and arcs
# ----------------------------------------------------------------------------

dict for {corner model} $models {
  lassign [corner_conditions $corner] volts degrees
  foreach attribute {nom_voltage nom_temperature time_unit capacitive_load_unit} {
    set $attribute [expr {[dict exists $model $attribute] ? [dict get $model $attribute] : "none"}]
  }
  if {![string is double -strict $nom_voltage] || ![string is double -strict $nom_temperature]
      || abs($nom_voltage - $volts) > 1e-6 || abs($nom_temperature - $degrees) > 1e-6} {
    fail "the $corner model is at $nom_voltage V and $nom_temperature C, its libraries at $volts V and $degrees C"
  }
  if {$time_unit ne "1ns" || $capacitive_load_unit ne {1 pF}} {
    fail "the $corner model is not in ns and pF"
  }

  set pins [dict get $model pins]
  set arc_count 0
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      fail "$name is missing from the $corner model"
      continue
    }
    set model_direction [dict get $pins $name direction]
    if {$model_direction ne $direction} {
      fail "$name is $model_direction in the $corner model, $direction in the netlist"
      continue
    }
    foreach {pattern clock} $clocked_ports {
      if {![string match $pattern $name] || $name in $pathless} {
        continue
      }
      set types [expr {$direction eq "input" ? {setup_rising hold_rising} : {rising_edge}}]
      foreach type $types {
        set arcs [find_arcs $model $name $type $clock]
        if {![llength $arcs]} {
          fail "$name has no $type arc to $clock in the $corner model"
          continue
        }
        incr arc_count
        set tables [dict get [lindex $arcs 0] tables]
        set names [expr {$type eq "rising_edge" ? {cell_rise cell_fall} : {rise_constraint fall_constraint}}]
        foreach table $names {
          if {![dict exists $tables $table] || ![llength [dict get $tables $table values]]} {
            fail "$name has no $table in its $type arc in the $corner model"
          }
        }
      }
      break
    }
  }
  set extra {}
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      lappend extra $name
    }
  }
  if {[llength $extra]} {
    puts "note: the $corner model holds [llength $extra] pins beyond the netlist ([join $extra { }])"
  }
  puts "$corner model: [dict size $ports] ports listed, $arc_count link and register access arcs checked"
}

# ----------------------------------------------------------------------------
# Link figures against the timing run
# ----------------------------------------------------------------------------

# Where the model lacks a port or an arc, the check above has said so.
set model [dict get $models slow]
set pins  [dict get $model pins]
set compared 0
set worst 0.0
dict for {name figure} $reference {
  lassign $figure kind rise fall load
  if {![dict exists $pins $name]} {
    continue
  }
  if {$kind eq "setup"} {
    set arcs [find_arcs $model $name setup_rising clk_core]
    set tables {rise_constraint fall_constraint}
    set load ""
  } else {
    set arcs [find_arcs $model $name rising_edge clk_core]
    set tables {cell_rise cell_fall}
  }
  if {![llength $arcs]} {
    continue
  }
  set arc_tables [dict get [lindex $arcs 0] tables]
  foreach edge {rise fall} table $tables expected [list $rise $fall] {
    if {![dict exists $arc_tables $table]} {
      continue
    }
    set value [table_value [dict get $arc_tables $table] $load]
    if {$expected eq "-"} {
      fail "$name $kind $edge is [format %.3f $value] ns in the slow model, and the timing run finds no path"
      continue
    }
    set difference [expr {abs($value - $expected)}]
    set worst [expr {max($worst, $difference)}]
    incr compared
    if {$difference > $tolerance} {
      fail [format "%s %s %s is %.3f ns in the slow model, %.3f ns in the timing run, %.0f ps apart" \
        $name $kind $edge $value $expected [expr {$difference * 1000}]]
    }
  }
}
puts [format "slow model: %d link figures against the timing run, worst %.1f ps apart, limit %.0f ps" \
  $compared [expr {$worst * 1000}] [expr {$tolerance * 1000}]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_liberty: [llength $failures] failures"
  exit 1
}
puts "check_liberty: passed"
