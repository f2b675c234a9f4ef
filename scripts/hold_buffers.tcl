# Counts the hold buffers of a layout by the kind of endpoint that each one protects, and splits the rest by
# the launch and capture of the paths through them.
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

# CELL KINDS
# Flops, latches and clock gates have a clock pin in their LEF. The SRAM models mark theirs as signals, so
# those are known by name.
proc clock_pin {inst} {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$mterm getSigType] eq "CLOCK" || ([$master isBlock] && [$mterm getName] in {clk rclk wclk})} {
      return $iterm
    }
  }
  return NULL
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match ICG* [$master getName]]} {
    return clock_gate
  }
  if {[clock_pin $inst] ne "NULL"} {
    return register
  }
  if {[string match TIE* [$master getName]]} {
    return constant
  }
  return logic
}

# LAUNCH AND CAPTURE
# The launches of a net are the registers, SRAMs and input ports that reach it through logic, and its
# captures are those that it reaches. Each entry is {kind object}, and a net's answer is kept for reuse.
set cone_cache [dict create]

proc cone {net direction} {
  global cone_cache
  set key [list $direction [$net getId]]
  if {[dict exists $cone_cache $key]} {
    set found [dict get $cone_cache $key]
    if {$found eq "pending"} {
      error "combinational loop through net [$net getName]"
    }
    return $found
  }
  dict set cone_cache $key pending

  if {$direction eq "launch"} {
    lassign {INPUT isOutputSignal isInputSignal} port_type toward onward
  } else {
    lassign {OUTPUT isInputSignal isOutputSignal} port_type toward onward
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq $port_type} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm $toward]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [cell_kind $inst]
    if {$kind eq "logic"} {
      foreach next [$inst getITerms] {
        if {[$next $onward] && [$next getNet] ne "NULL"} {
          lappend found {*}[cone [$next getNet] $direction]
        }
      }
    } elseif {$kind ne "constant"} {
      lappend found [list $kind $inst]
    }
  }
  set found [lsort -unique $found]
  dict set cone_cache $key $found
  return $found
}

# CLOCK LEAVES
# A register's leaf is the net on its clock pin. The tree is climbed from there through buffers, inverters
# and clock gates to a clock port. Two leaves are neighbours when their drivers hang on the same net, which
# is the parent buffer's output. A register is gated when a clock gate lies between it and its port.
set leaf_cache [dict create]

proc clock_leaf {inst} {
  global leaf_cache
  set pin [clock_pin $inst]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return {}
  }
  set leaf [$pin getNet]
  if {[dict exists $leaf_cache [$leaf getId]]} {
    return [dict get $leaf_cache [$leaf getId]]
  }
  set place {}
  set parent ""
  set gated 0
  set net $leaf
  for {set level 0} {$level < 100} {incr level} {
    if {[llength [$net getBTerms]] > 0} {
      set root [[lindex [$net getBTerms] 0] getName]
      set place [dict create leaf [$leaf getName] parent $parent gated $gated root $root]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set input [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
      set input [$driver findITerm A]
    } else {
      break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    if {$parent eq ""} {
      set parent [$net getName]
    }
  }
  dict set leaf_cache [$leaf getId] $place
  return $place
}

# PATH CLASSES
# A path from or to a port or an SRAM takes that class whatever is at its other end. The SRAM clocks lead
# their registers' on purpose, so a path into an SRAM through logic is counted apart from the register
# pairs, which are placed by their clock leaves. An unattributed path names what stopped the attribution.
proc path_class {launch capture} {
  lassign $launch launch_kind launch_object
  lassign $capture capture_kind capture_object
  if {$launch_kind eq "port"} {
    return input_port
  }
  if {$capture_kind eq "port"} {
    return output_port
  }
  if {$launch_kind eq "sram"} {
    return sram_launch
  }
  if {$capture_kind eq "sram"} {
    return sram_capture
  }
  if {$launch_kind ne "register"} {
    return "unattributed: launched by a $launch_kind ([$launch_object getName])"
  }
  set from [clock_leaf $launch_object]
  set to [clock_leaf $capture_object]
  foreach place [list $from $to] object [list $launch_object $capture_object] {
    if {$place eq {}} {
      return "unattributed: no clock port above the clock pin of [$object getName]"
    }
  }
  if {[dict get $from root] ne [dict get $to root]} {
    return "unattributed: launched on [dict get $from root], captured on [dict get $to root]"
  }
  if {[dict get $from leaf] eq [dict get $to leaf]} {
    return same_leaf
  }
  if {[dict get $to gated] && ![dict get $from gated]} {
    return gated_capture
  }
  if {[dict get $from gated] && ![dict get $to gated]} {
    return gated_launch
  }
  if {[dict get $from parent] eq [dict get $to parent]} {
    return neighbour_leaves
  }
  return other
}

# A buffer whose paths fall into one class takes it. One that has paths of several classes is counted
# apart, and one with a path that can't be attributed takes the first such reason.
proc buffer_class {inst} {
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} {
    return "unattributed: its input is open"
  }
  set from [cone $input launch]
  set to [cone [[$inst findITerm Y] getNet] capture]
  if {[llength $from] == 0} {
    return "unattributed: nothing launches into it"
  }
  if {[llength $to] == 0} {
    return "unattributed: it reaches no capture"
  }
  set classes {}
  foreach launch $from {
    foreach capture $to {
      set class [path_class $launch $capture]
      if {[string match unattributed* $class]} {
        return $class
      }
      lappend classes $class
    }
  }
  set classes [lsort -unique $classes]
  if {[llength $classes] > 1} {
    return [list several $classes]
  }
  return $classes
}

# COUNT
set rows {
  scan             "scan hop"
  sram             "SRAM input"
  sram_capture     "SRAM input through logic"
  sram_launch      "SRAM output launch"
  input_port       "input port to register"
  output_port      "register to output port"
  same_leaf        "same clock leaf"
  neighbour_leaves "neighbouring leaves"
  gated_capture    "gated capture, ungated launch"
  gated_launch     "ungated capture, gated launch"
  other            "other register pairs"
  several          "paths of several classes"
  unattributed     "unattributed"
  dangling         "unconnected"
}
set counts [dict create]
set areas [dict create]
foreach {key label} $rows {
  dict set counts $key 0
  dict set areas $key 0.0
}
set mixtures [dict create]
set reasons {}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set physical [expr {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
  if {!$physical} {
    incr cells
    set cell_area [expr {$cell_area + $size}]
  }
  if {![is_hold $inst]} {
    continue
  }
  if {$physical || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
    set key unattributed
    lappend reasons "[$inst getName]: a [$master getName] is no buffer"
  } else {
    set reached [lsort -unique [endpoints $inst]]
    if {[llength $reached] == 0} {
      set key dangling
    } elseif {"sram" in $reached} {
      set key sram
    } elseif {$reached eq "scan"} {
      set key scan
    } else {
      set class [buffer_class $inst]
      if {[string match unattributed* $class]} {
        set key unattributed
        lappend reasons "[$inst getName] [regsub {^unattributed: } $class {}]"
      } elseif {[lindex $class 0] eq "several"} {
        set key several
        dict incr mixtures [join [lmap part [lindex $class 1] {dict get $rows $part}] " + "]
      } else {
        set key $class
      }
    }
  }
  dict incr counts $key
  dict set areas $key [expr {[dict get $areas $key] + $size}]
}

# TABLE
set holds 0
set hold_area 0.0
dict for {key count} $counts {
  incr holds $count
  set hold_area [expr {$hold_area + [dict get $areas $key]}]
}
puts [format "logic cells %d, cell area %.1f um2 (taps, fill and macros apart)" $cells $cell_area]
set other [expr {$holds - [dict get $counts scan] - [dict get $counts sram] - [dict get $counts dangling]}]
puts [format "hold buffers %d (%.1f um2): scan hop %d, SRAM input %d, other %d, unconnected %d" \
  $holds $hold_area [dict get $counts scan] [dict get $counts sram] $other [dict get $counts dangling]]
puts ""
set rule "[string repeat = 30]  [string repeat = 8]  [string repeat = 9]"
puts $rule
puts [format "%-30s  %8s  %9s" "hold buffer class" buffers "area um2"]
puts $rule
foreach {key label} $rows {
  puts [format "%-30s  %8d  %9.1f" $label [dict get $counts $key] [dict get $areas $key]]
}
puts [format "%-30s  %8d  %9.1f" total $holds $hold_area]
puts $rule
puts ""
dict for {mixture count} $mixtures {
  puts "several classes: $count with $mixture"
}
foreach reason $reasons {
  puts "unattributed: $reason"
}

# VERDICT
set failures {}
if {[dict get $counts unattributed] > 0} {
  lappend failures "[dict get $counts unattributed] hold buffers are unattributed"
}
if {[dict get $counts dangling] > 0} {
  lappend failures "[dict get $counts dangling] hold buffers drive nothing"
}
if {[llength $failures] > 0} {
  puts "HOLD BUFFERS FAIL: [join $failures {, }]"
  exit 1
}
puts "HOLD BUFFERS PASS: every hold buffer attributed to a class"
