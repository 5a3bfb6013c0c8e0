# ============================================================================
# load.tcl : open and save stage databases
# ============================================================================

source $::env(PROJECT_DIR)/flow/settings.tcl

# database with both corners' timing views and the func constraints
proc open_stage {db_file {sdc_file ""}} {
  global liberty dont_use platform_dir func_sdc

  define_corners slow fast
  foreach corner {slow fast} {
    foreach file $liberty($corner) {
      read_liberty -corner $corner $file
    }
  }
  read_db $db_file

  if {$sdc_file eq ""} {
    set sdc_file $func_sdc
  }
  puts "constraints: reading $sdc_file"
  read_sdc $sdc_file
  puts "constraints: done"
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
}

proc save_stage {name} {
  global db_dir
  file mkdir $db_dir
  write_db $db_dir/$name.odb
  puts "saved $db_dir/$name.odb"
}

# pin order file as a list of {side layer pitch entries}, ranges expanded
proc read_pin_order {file} {
  set groups {}
  set entries {}
  set fh [open $file]
  while {[gets $fh line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[lindex $line 0] eq "side"} {
      if {[info exists side]} {
        lappend groups [list {*}$side $entries]
      }
      set side    [lrange $line 1 3]
      set entries {}
    } elseif {[lindex $line 0] eq "gap"} {
      lappend entries [list gap [lindex $line 1]]
    } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend entries "$bus\[$bit\]"
      }
    } else {
      lappend entries $line
    }
  }
  close $fh
  lappend groups [list {*}$side $entries]
  return $groups
}

# inner corner of the L: the die outline's one vertex inside its bounding box
proc inner_corner {block} {
  set box [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set x [$point getX]
    set y [$point getY]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return [list $x $y]
    }
  }
  error "the die outline has no inner corner"
}

# port behind an input pin, through buffers and clock gates
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return """"
}
