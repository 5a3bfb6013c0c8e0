# ============================================================================
# tree_report.tcl : clock tree arrivals by group, one corner
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl

set failures {}
set lines    {}
proc fail {message} {
  lappend ::failures $message
}

proc line {args} {
  lappend ::lines [format {*}$args]
}

# The report so far, each failure and the verdict, to the report file and
# the log. A failed run leaves its own report, so no earlier one remains.
proc verdict {} {
  global failures lines out_file
  foreach failure $failures {
    lappend lines "FAIL $failure"
  }
  lappend lines "tree_report: [expr {[llength $failures] ? "[llength $failures] failed" : "PASS"}]"
  if {$out_file ne ""} {
    set report [open $out_file w]
    puts $report [join $lines "\n"]
    close $report
  }
  puts [join $lines "\n"]
  exit [expr {[llength $failures] ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db_file  [input TREE_DB]
set spef     [input TREE_SPEF]
set corner   [input TREE_CORNER]
set estimate [input TREE_ESTIMATE placement]
set out_file [input TREE_OUT]

if {$db_file eq "" || ![file isfile $db_file]} {
  fail "database '$db_file' (TREE_DB) does not exist"
}
if {$spef ne "" && ![file isfile $spef]} {
  fail "SPEF '$spef' (TREE_SPEF) does not exist"
}
if {![info exists liberty($corner)] || ![dict exists $rc_factors $corner]} {
  fail "corner '$corner' (TREE_CORNER) is not one of [array names liberty]"
}
if {$estimate ni {placement global_routing}} {
  fail "estimate '$estimate' (TREE_ESTIMATE) is neither placement nor global_routing"
}
if {$out_file eq ""} {
  fail "no report file (TREE_OUT)"
}
if {[llength $failures]} {
  verdict
}

# ----------------------------------------------------------------------------
# Session of one corner
# ----------------------------------------------------------------------------

define_corners $corner
foreach file $liberty($corner) {
  read_liberty -corner $corner $file
}
read_db $db_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The func SDC holds the scan controls at 0. With the tree built, it
# propagates the clocks and counts the port budgets from their mean.
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# The session defines this corner alone, so only its factor is applied to
# an estimate. A SPEF is read as it stands and must be the corner's own
# scaled extraction.
set rc_factors [list $corner [dict get $rc_factors $corner]]
scale_wire_capacitance

if {$spef ne ""} {
  read_spef -corner $corner $spef
  set parasitics "SPEF $spef"
} elseif {$estimate eq "global_routing" && ![grt::have_routes]} {
  fail "$db_file holds no global routes for estimate_parasitics -global_routing"
  verdict
} else {
  estimate_parasitics -$estimate
  set parasitics "estimate_parasitics -$estimate"
}

line "Clock trees of xfmr_engine at the %s corner" $corner
line "%-12s %s" database $db_file
line "%-12s %s" parasitics $parasitics
line ""

foreach clock {clk_core clk_fabric} {
  if {![[sta::find_clock $clock] is_propagated]} {
    fail "$clock is an ideal clock"
  }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Each group is a list of {name arrival pin}, arrivals in ns. Registers
# are measured as sign-off measures them: the active edge, midway between
# early and late.
set macros    [::clock_arrival::macros]
set latencies [::clock_arrival::latencies $macros]

set group_names {
  core        "clk_core registers"
  core_port   "clk_core port registers"
  sram        "SRAM clock pins"
  fabric      "clk_fabric registers"
  fabric_port "clk_fabric port registers"
}
foreach {group label} $group_names {
  set groups($group) {}
}

set register_of [dict create]
foreach {clock group} {clk_core core clk_fabric fabric} {
  if {![dict exists $latencies $clock]} {
    continue
  }
  dict for {pin corners} [dict get $latencies $clock] {
    set name [get_full_name $pin]
    if {![dict exists $corners $corner]} {
      fail "no $clock arrival at $name"
      continue
    }
    set entry [list $name [sta::time_sta_ui [dict get $corners $corner]] $pin]
    lappend groups($group) $entry
    dict set register_of [get_full_name [$pin instance]] [list $clock $entry]
  }
}

# every register clock pin is measured, clock gates aside
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $macros} {
    continue
  }
  if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} {
    continue
  }
  if {![dict exists $register_of [get_full_name [$pin instance]]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins have no arrival, among them [join [lrange $unclocked 0 4] ", "]"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]/A_CLK
  set pin  [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk_core $corner]} {
    fail "no clk_core arrival at $name"
    continue
  }
  lappend groups(sram) [list $name [sta::time_sta_ui [dict get $times clk_core $corner]] $pin]
}

# Port registers: the first register after each data input and the last
# before each output. The search stops at the func mode's constants, so
# the scan controls and scan inputs reach no register.
set port_pins [concat \
  [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]]
set port_registers {}
foreach pin $port_pins {
  set inst [get_full_name [$pin instance]]
  if {[dict exists $register_of $inst]} {
    lappend port_registers $inst
  }
}
foreach inst [lsort -unique $port_registers] {
  lassign [dict get $register_of $inst] clock entry
  lappend groups([expr {$clock eq "clk_core" ? "core_port" : "fabric_port"}]) $entry
}

foreach {group label} $group_names {
  if {![llength $groups($group)]} {
    fail "$label: no pins"
  }
}

# A sink on a clock port's own net means that no tree was built
set clock_ports [lmap port [all_inputs] {get_name $port}]
foreach port [all_inputs -no_clocks] {
  set clock_ports [lsearch -all -inline -not -exact $clock_ports [get_name $port]]
}
foreach {group label} $group_names {
  set on_port 0
  foreach entry $groups($group) {
    set net [[sta::sta_to_db_pin [lindex $entry 2]] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clock_ports} {
        incr on_port
      }
    }
  }
  if {$on_port} {
    fail "$label: $on_port pins on a clock port's net, no tree built"
  }
}
if {[llength $failures]} {
  verdict
}

# ----------------------------------------------------------------------------
# Clock gate of each clk_core register
# ----------------------------------------------------------------------------

# Walked up through the tree's buffers to the first cell with a gated
# clock output. Registers fed through buffers alone have none.
proc gate_of {net} {
  global gate_cache
  set name [$net getName]
  if {[info exists gate_cache($name)]} {
    return $gate_cache($name)
  }
  set gate ""
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    if {[$driver findITerm GCLK] ne "NULL"} {
      set gate [$driver getName]
    } elseif {[$driver findITerm A] ne "NULL" && [[$driver findITerm A] getNet] ne "NULL"} {
      set gate [gate_of [[$driver findITerm A] getNet]]
    }
  }
  set gate_cache($name) $gate
  return $gate
}

set gate_of_pin [dict create]
foreach entry $groups(core) {
  lassign $entry name arrival pin
  dict set gate_of_pin $name [gate_of [[sta::sta_to_db_pin $pin] getNet]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc statistics {entries} {
  set times {}
  foreach entry $entries {
    lappend times [lindex $entry 1]
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}

line "Insertion delay (mean arrival) and spread by group, ns"
line "%-28s %6s %8s %8s %8s %8s" group pins min mean max spread
foreach {group label} $group_names {
  lassign [statistics $groups($group)] min mean max spread
  set summary($group) [list $min $mean $max $spread]
  line "%-28s %6d %8.3f %8.3f %8.3f %8.3f" $label [llength $groups($group)] $min $mean $max $spread
}
line ""

line "Port registers against their clock's mean arrival, ns"
line "%-28s %8s %8s  %s" group mean offset "worst pin"
foreach {group clock} {core_port clk_core fabric_port clk_fabric} {
  set mean [mean_clock_arrival $clock $corner]
  set worst ""
  set beyond($group) {}
  foreach entry $groups($group) {
    lassign $entry name arrival
    set offset [expr {$arrival - $mean}]
    if {$worst eq "" || abs($offset) > abs([lindex $worst 1])} {
      set worst [list $name $offset]
    }
    if {abs($offset) > $port_skew_limit} {
      lappend beyond($group) [list $name $arrival $offset]
    }
  }
  set port_offset($group) $worst
  line "%-28s %8.3f %+8.3f  %s" [dict get $group_names $group] $mean [lindex $worst 1] [lindex $worst 0]
}
line ""

set sorted [lsort -real -index 1 $groups(core)]
foreach {title entries} [list \
    "Earliest clk_core registers" [lrange $sorted 0 9] \
    "Latest clk_core registers"   [lreverse [lrange $sorted end-9 end]]] {
  line "%s" $title
  line "%-60s %8s %9s %9s  %s" pin arrival "x um" "y um" "clock gate"
  foreach entry $entries {
    lassign $entry name arrival pin
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set gate [dict get $gate_of_pin $name]
    line "%-60s %8.3f %9.2f %9.2f  %s" $name $arrival [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {$gate eq "" ? "-" : [regsub -all {\\} $gate ""]}]
  }
  line ""
}

# all gated registers and the ungated ones first, then each gate's branch,
# latest first
set branches [dict create]
set sides    [dict create]
foreach entry $groups(core) {
  set gate [dict get $gate_of_pin [lindex $entry 0]]
  dict lappend sides [expr {$gate eq "" ? "(behind no gate)" : "(behind a gate)"}] $entry
  if {$gate ne ""} {
    dict lappend branches $gate $entry
  }
}
set rows {}
dict for {gate entries} $branches {
  lappend rows [list $gate {*}[statistics $entries] [llength $entries]]
}
set rows [lsort -real -decreasing -index 3 $rows]
foreach side {"(behind no gate)" "(behind a gate)"} {
  if {[dict exists $sides $side]} {
    set entries [dict get $sides $side]
    set rows [linsert $rows 0 [list $side {*}[statistics $entries] [llength $entries]]]
  }
}
line "clk_core registers by clock gate, ns"
line "%-54s %6s %8s %8s %8s %8s %8s" "clock gate" pins "gate CLK" min mean max spread
foreach row $rows {
  lassign $row gate min mean max spread count
  set gate_clock "-"
  if {[string index $gate 0] ne "("} {
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $gate/CLK] vertices] 0] rise]
    if {[dict exists $times clk_core $corner]} {
      set gate_clock [format %.3f [sta::time_sta_ui [dict get $times clk_core $corner]]]
    }
  }
  line "%-54s %6d %8s %8.3f %8.3f %8.3f %8.3f" [regsub -all {\\} $gate ""] $count $gate_clock $min $mean $max $spread
}
line ""

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

line "Limits, ns"
if {$corner eq "slow"} {
  set spread [lindex $summary(core) 3]
  line "%-40s %8.3f %8.3f  %s" "clk_core register spread" $spread $tree_spread_limit \
    [expr {$spread > $tree_spread_limit ? "FAIL" : "pass"}]
  if {$spread > $tree_spread_limit} {
    fail [format "clk_core registers spread %.3f ns at the slow corner, limit %.3f ns" $spread $tree_spread_limit]
  }
}
foreach group {core_port fabric_port} {
  set label [dict get $group_names $group]
  lassign $port_offset($group) name offset
  line "%-40s %8.3f %8.3f  %s" "$label from the mean" [expr {abs($offset)}] $port_skew_limit \
    [expr {[llength $beyond($group)] ? "FAIL" : "pass"}]
  if {[llength $beyond($group)]} {
    fail [format "%s: %d beyond %.3f ns of the mean, worst %s at %+.3f ns" $label \
      [llength $beyond($group)] $port_skew_limit $name $offset]
  }
}
line ""

foreach group {core_port fabric_port} {
  if {![llength $beyond($group)]} {
    continue
  }
  line "%s beyond the limit" [dict get $group_names $group]
  line "%-60s %8s %8s" pin arrival offset
  foreach entry [lsort -real -decreasing -index 2 $beyond($group)] {
    line "%-60s %8.3f %+8.3f" {*}$entry
  }
  line ""
}

verdict
