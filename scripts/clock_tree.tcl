set insertion_limit 350.0
set skew_limit 80.0
set corner $::env(CORNER)
set platform [file join $::env(FLOW_HOME) platforms asap7]

switch $corner {
  slow { set library_corner SS }
  fast { set library_corner FF }
  default { error "CORNER must be slow or fast, not $corner" }
}

# LAYOUT
source [file join [file dirname [info script]] read_layout.tcl]
read_layout -def $::env(DEF_FILE)

# LIBRARIES
set nldm [file join $platform lib NLDM]
foreach vt {LVT SLVT RVT} {
  read_liberty [file join $nldm asap7sc7p5t_AO_${vt}_${library_corner}_nldm_211120.lib.gz]
  read_liberty [file join $nldm asap7sc7p5t_INVBUF_${vt}_${library_corner}_nldm_220122.lib.gz]
  read_liberty [file join $nldm asap7sc7p5t_OA_${vt}_${library_corner}_nldm_211120.lib.gz]
  read_liberty [file join $nldm asap7sc7p5t_SIMPLE_${vt}_${library_corner}_nldm_211120.lib.gz]
  read_liberty [file join $nldm asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib]
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_64x64 fakeram7_64x256} {
  read_liberty [file join $nldm $macro.lib]
}

# Every cell with a function must have a timing view, or the tree would stop at it unseen.
set untimed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend untimed [$master getName]
    }
  }
}
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $untimed} {
    dict set used [[$inst getMaster] getName] 1
  }
}
if {[dict size $used] > 0} {
  puts "CLOCK TREE FAIL: no timing view for [dict keys $used]"
  exit 1
}

# PARASITICS
# The value placement stands for estimated wires, for a look at a database before routing.
if {$::env(SPEF_FILE) eq "placement"} {
  source [file join $platform setRC.tcl]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} elseif {[file readable $::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
  set parasitics "from $::env(SPEF_FILE)"
} else {
  puts "CLOCK TREE FAIL: no parasitics in $::env(SPEF_FILE)"
  exit 1
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
if {$period < 100.0} {
  puts "CLOCK TREE FAIL: clk reads $period, so the session's time unit is not ps"
  exit 1
}

# ANNOTATION
# Unconnected outputs stay unannotated, so only a driver on the clock network fails the check.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers.(.*)Found ([0-9]+) partially unannotated drivers.(.*)$} \
        $annotation - whole_count whole partial_count partial]} {
  puts "CLOCK TREE FAIL: the parasitic annotation report can't be read"
  exit 1
}
set clock_unannotated {}
foreach name [regexp -all -inline {\S+} "$whole $partial"] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq "" || [sta::is_clock $pin]} {
    lappend clock_unannotated $name
  }
}
if {[llength $clock_unannotated] > 0} {
  puts "CLOCK TREE FAIL: [llength $clock_unannotated] drivers on the clock network or of unknown name have no parasitics, such as [lrange $clock_unannotated 0 2]"
  exit 1
}
puts "drivers without parasitics: $whole_count whole and $partial_count in part, none on a clock"

# SINKS
# Flops are the rising-edge registers of clk. Clock gates are part of the tree, not sinks.
proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    return {}
  }
  return $value
}

# Arrivals count from the rising edge at the clk port, so they include the driving cell of the constraints.
set clock_edge [lindex [[lindex [get_clocks clk] 0] waveform] 0]
set port_net_arrival 0.0
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  set arrival [late_arrival $pin]
  if {$arrival ne {} && $arrival - $clock_edge > $port_net_arrival} {
    set port_net_arrival [expr {$arrival - $clock_edge}]
  }
}

set flops {}
set macros {}
set unclocked {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]] || [string match fake* [get_property $cell ref_name]]} {
    continue
  }
  set arrival [late_arrival $pin]
  if {$arrival eq {}} {
    lappend unclocked [get_full_name $pin]
  } else {
    lappend flops [list [expr {$arrival - $clock_edge}] [get_full_name $pin]]
  }
}
set macro_count 0
foreach master {fakeram_256x128 fakeram7_256x256 fakeregfile_64x64 fakeram7_64x256} {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    incr macro_count
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        continue
      }
      set arrival [late_arrival $pin]
      if {$arrival eq {}} {
        lappend unclocked [get_full_name $pin]
      } else {
        lappend macros [list [expr {$arrival - $clock_edge}] [get_full_name $pin]]
      }
    }
  }
}
if {[llength $unclocked] > 0} {
  puts "CLOCK TREE FAIL: [llength $unclocked] clk sinks have no clock arrival, such as [lrange $unclocked 0 2]"
  exit 1
}
# The register files have a read and a write clock, so castro_cce's eight macros have ten clock pins.
# A derivative with other macros gives its own counts.
set macros_wanted 8
set macro_pins_wanted 10
if {[info exists ::env(MACROS_WANTED)] && $::env(MACROS_WANTED) ne ""} {
  set macros_wanted $::env(MACROS_WANTED)
  set macro_pins_wanted $::env(MACRO_PINS_WANTED)
}
if {[llength $flops] == 0 || $macro_count != $macros_wanted || [llength $macros] != $macro_pins_wanted} {
  puts "CLOCK TREE FAIL: found [llength $flops] flops, $macro_count of $macros_wanted macros and [llength $macros] of $macro_pins_wanted macro clock pins on clk"
  exit 1
}

# FIGURES
# Insertion is the latest late arrival over the flop and macro clock pins, with the derates of the
# constraints. Skew is the spread of the late arrival over the flops alone. The macros' offset from the
# flops is printed beside it and judged by the timing of sign-off.
proc spread {sinks} {
  set times [lsort -real -index 0 $sinks]
  set sum 0.0
  foreach sink $times {
    set sum [expr {$sum + [lindex $sink 0]}]
  }
  return [list [lindex $times 0] [lindex $times end] [expr {$sum / [llength $times]}]]
}

lassign [spread $flops] flop_early flop_late flop_mean
lassign [spread $macros] macro_early macro_late macro_mean
lassign [spread [concat $flops $macros]] - latest -
set insertion [lindex $latest 0]
set skew [expr {[lindex $flop_late 0] - [lindex $flop_early 0]}]

puts "corner $corner, $::env(DEF_FILE), parasitics $parasitics"
puts [format "flops:  %d, insertion %.1f to %.1f ps, mean %.1f" [llength $flops] \
  [lindex $flop_early 0] [lindex $flop_late 0] $flop_mean]
puts [format "macro clock pins: %d, insertion %.1f to %.1f ps, %+.1f to %+.1f ps from the flops' mean" [llength $macros] \
  [lindex $macro_early 0] [lindex $macro_late 0] \
  [expr {[lindex $macro_early 0] - $flop_mean}] [expr {[lindex $macro_late 0] - $flop_mean}]]
puts [format "earliest flop %s, latest flop %s, latest sink %s" \
  [lindex $flop_early 1] [lindex $flop_late 1] [lindex $latest 1]]
puts [format "of which %.1f ps to the first cells on the clk net, with the driving cell" $port_net_arrival]

set failed 0
if {$insertion > $insertion_limit} {
  puts [format "insertion %.1f ps is over the limit of %.0f ps" $insertion $insertion_limit]
  set failed 1
}
if {$skew > $skew_limit} {
  puts [format "skew %.1f ps is over the limit of %.0f ps" $skew $skew_limit]
  set failed 1
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "CLOCK TREE %s at %s: insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
  $verdict $corner $insertion $insertion_limit $skew $skew_limit]
exit $failed
