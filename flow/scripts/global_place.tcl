# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
open_stage $db_dir/2_4_pdn.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# SRAM read capture at the pins
# ----------------------------------------------------------------------------

# Each read data pin drives the capture register of its wrapper through
# the enable gate. Left to the placer, that pair drifts towards the
# register's loads, and the pin's wire then runs to the SRAM's 64 fF
# limit after routing (R013). The gate and register go into the pin strip
# under their pin first, held fixed through global placement so that the
# rest is placed around them, and are legalized with the rest afterwards.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

set captures {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set direction -1
      set edge [expr {[$box yMin] / double($dbu) - $sram_halo}]
    } else {
      set direction 1
      set edge [expr {[$box yMax] / double($dbu) + $sram_halo}]
    }
    set depth 0
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cells [list [$load getInst]]
      if {![is_register [$load getInst]]} {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach next [[$output getNet] getITerms] {
              if {[$next isInputSignal] && [is_register [$next getInst]]} {
                lappend cells [$next getInst]
              }
            }
          }
        }
      }
      foreach cell $cells {
        if {[lsearch -exact $captures $cell] >= 0} {
          continue
        }
        set y [expr {$edge + $direction * ($depth + 0.5) * $row_height}]
        if {$direction < 0} {
          set y [expr {$y - $row_height}]
        }
        $cell setLocation [expr {round($pin_x)}] [expr {round($y * $dbu)}]
        $cell setPlacementStatus FIRM
        lappend captures $cell
        set depth [expr {($depth + 1) % 4}]
      }
    }
  }
}
puts "SRAM read capture: [llength $captures] cells placed at the read data pins"
if {![llength $captures]} {
  error "no SRAM read data loads found"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -density $place_density -timing_driven -routability_driven
global_connect

foreach cell $captures {
  $cell setPlacementStatus PLACED
}

save_stage 3_1_global
