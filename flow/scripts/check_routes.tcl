# ============================================================================
# check_routes.tcl : every signal net of a routed database has a wire
# ============================================================================

# R026's first ECO round merged a rebuffer chain's nets, and the merged
# net (net30099) was never routed: global routing took no guide for it,
# detailed routing reported no violation, and only sign-off's LVS and
# open check found it. This check reads a routed database and fails on
# any signal net that joins two or more pins and has no wire.
#
#   CHECK_DB   the database to read
#   CHECK_OUT  report file (optional)

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "check_routes: FAIL, no database given or found"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check_routes: FAIL, the database holds no block"
  exit 1
}
set checked 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  incr checked
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set lines [list "signal nets with two or more pins: $checked" \
                "without a wire: [llength $unrouted]"]
foreach name [lrange $unrouted 0 49] {
  set net [$block findNet $name]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lappend lines "  $name: $pins"
}
if {$checked == 0} {
  lappend lines "check_routes: FAIL, no signal net read"
} elseif {[llength $unrouted]} {
  lappend lines "check_routes: FAIL"
} else {
  lappend lines "check_routes: PASS"
}
if {[info exists ::env(CHECK_OUT)]} {
  set out [open $::env(CHECK_OUT) w]
  puts $out [join $lines "\n"]
  close $out
}
puts [join $lines "\n"]
exit [expr {[string match "*PASS" [lindex $lines end]] ? 0 : 1}]
