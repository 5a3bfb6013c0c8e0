# ============================================================================
# pins.tcl : ports placed in the written pin order
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_stage $db_dir/2_2_macros.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set die    [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
lassign [inner_corner $block] corner_x corner_y
set corner_x [expr {$corner_x / double($dbu)}]
set corner_y [expr {$corner_y / double($dbu)}]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

set placed {}
foreach group [read_pin_order $pin_order_file] {
  lassign $group side layer pitch entries

  # length of the group, for centring
  set length 0.0
  foreach entry $entries {
    if {[lindex $entry 0] eq "gap"} {
      set length [expr {$length + [lindex $entry 1]}]
    } else {
      set length [expr {$length + $pitch}]
    }
  }

  switch $side {
    notch_left {
      set position [expr {$corner_y - $pitch}]
      set step     [expr {-$pitch}]
    }
    notch_top {
      set position [expr {$corner_x + $pitch}]
      set step     $pitch
    }
    top_centre {
      set position [expr {round(($corner_x - $length / 2.0) / 0.48) * 0.48}]
      set step     $pitch
    }
    default {
      error "unknown side $side"
    }
  }

  foreach entry $entries {
    if {[lindex $entry 0] eq "gap"} {
      set position [expr {$position + ($step > 0 ? 1 : -1) * [lindex $entry 1]}]
      continue
    }
    if {[$block findBTerm $entry] eq "NULL"} {
      error "pin order names $entry, which is no port"
    }
    if {[lsearch -exact $placed $entry] >= 0} {
      error "pin order names $entry twice"
    }

    switch $side {
      notch_left {
        set location [list [expr {$corner_x - $pin_depth / 2.0}] $position]
        set size     [list $pin_depth $pin_width]
      }
      notch_top {
        set location [list $position [expr {$corner_y + $pin_depth / 2.0}]]
        set size     [list $pin_width $pin_depth]
      }
      top_centre {
        set location [list $position [expr {$height - $pin_depth / 2.0}]]
        set size     [list $pin_width $pin_depth]
      }
    }
    place_pin -pin_name $entry -layer $layer -location $location -pin_size $size
    lappend placed $entry
    set position [expr {$position + $step}]
  }
}

# every port has its place
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] is missing from the pin order"
  }
}

save_stage 2_3_pins
