# Counts the hold buffers of a layout by the kind of endpoint that each one protects.
# Usage: openroad -no_init -exit scripts/hold_buffers.tcl with DEF_FILE set.

source [file join [file dirname [info script]] read_layout.tcl]
read_layout -def $::env(DEF_FILE)
set block [ord::get_db_block]

# ENDPOINTS
# A buffer's class follows the pins that its output reaches through further hold buffers. A chain that
# reaches an SRAM pin counts as an SRAM input, and one that reaches only scan inputs as a scan hop.
proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc endpoints {inst} {
  set found {}
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set load [$sink getInst]
        if {[is_hold $load]} {
          lappend pending $load
        } elseif {[[$load getMaster] isBlock]} {
          lappend found sram
        } elseif {[string match SDF* [[$load getMaster] getName]] && [[$sink getMTerm] getName] eq "SI"} {
          lappend found scan
        } else {
          lappend found other
        }
      }
      if {[llength [[$iterm getNet] getBTerms]] > 0} {
        lappend found other
      }
    }
  }
  return $found
}

set counts [dict create scan 0 sram 0 other 0 dangling 0]
set area 0.0
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
      || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $size}]
  if {![is_hold $inst]} {
    continue
  }
  set area [expr {$area + $size}]
  set reached [lsort -unique [endpoints $inst]]
  if {[llength $reached] == 0} {
    dict incr counts dangling
  } elseif {"sram" in $reached} {
    dict incr counts sram
  } elseif {$reached eq "scan"} {
    dict incr counts scan
  } else {
    dict incr counts other
  }
}

set total [expr {[dict get $counts scan] + [dict get $counts sram] + [dict get $counts other] + [dict get $counts dangling]}]
puts [format "logic cells %d, cell area %.1f um2 (taps, fill and macros apart)" $cells $cell_area]
puts [format "hold buffers %d (%.1f um2): scan hop %d, SRAM input %d, other %d, unconnected %d" \
  $total $area [dict get $counts scan] [dict get $counts sram] [dict get $counts other] [dict get $counts dangling]]
if {[dict get $counts dangling] > 0} {
  puts "HOLD BUFFERS FAIL: [dict get $counts dangling] hold buffers drive nothing"
  exit 1
}
