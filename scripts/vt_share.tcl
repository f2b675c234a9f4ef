set limit_pct 32.0
set macros {fakeram_256x128 fakeram7_256x256 fakeregfile_64x64 fakeram7_64x256}

if {$argc != 1} {
  puts stderr "usage: tclsh scripts/vt_share.tcl DEF"
  exit 2
}
set def_file [lindex $argv 0]
if {![file readable $def_file]} {
  puts "VT SHARE FAIL: $def_file can't be read"
  exit 1
}

# COMPONENTS
# Taps, fill and decap have no function and are counted apart, because they would dilute the share.
set declared -1
set section 0
set counts [dict create R 0 L 0 SL 0 physical 0 physical_SL 0 macro 0]
set unknown {}
set channel [open $def_file]
while {[gets $channel line] >= 0} {
  if {!$section} {
    if {[regexp {^\s*COMPONENTS\s+([0-9]+)\s*;} $line - declared]} {
      set section 1
    }
    continue
  }
  if {[regexp {^\s*END\s+COMPONENTS} $line]} {
    set section 2
    break
  }
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line - name master]} {
    continue
  }
  if {$master in $macros} {
    dict incr counts macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$} $master - - vt]} {
    dict incr counts physical
    if {$vt eq "SL"} {
      dict incr counts physical_SL
    }
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master - vt]} {
    dict incr counts $vt
  } else {
    lappend unknown "$name ($master)"
  }
}
close $channel

set read [expr {[tcl::mathop::+ {*}[dict values $counts]] - [dict get $counts physical_SL] + [llength $unknown]}]
if {$section != 2 || $read != $declared} {
  puts "VT SHARE FAIL: read $read components of $declared declared in $def_file"
  exit 1
}
if {[llength $unknown] > 0} {
  puts "VT SHARE FAIL: [llength $unknown] components of no known library, such as [lrange $unknown 0 2]"
  exit 1
}

# SHARE
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
  puts "VT SHARE FAIL: no standard cells in $def_file"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set with_physical [expr {100.0 * ([dict get $counts SL] + [dict get $counts physical_SL]) / ($cells + [dict get $counts physical])}]
puts [format "%s: %d standard cells (RVT %d, LVT %d, SLVT %d), %d taps, fill and decap, %d macros" \
  $def_file $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
  [dict get $counts physical] [dict get $counts macro]]
puts [format "SLVT share %.2f%% of standard cells with a function (%.2f%% with taps, fill and decap)" $share $with_physical]
if {$share > $limit_pct} {
  puts [format "VT SHARE FAIL: %.2f%% SLVT is over the limit of %.0f%%" $share $limit_pct]
  exit 1
}
puts [format "VT SHARE PASS: %.2f%% SLVT, limit %.0f%%" $share $limit_pct]
