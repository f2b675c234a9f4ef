# LIBRARIES AND LAYOUT
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {LVT SLVT} {
  foreach family {AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz OA_${vt}_FF_nldm_211120.lib.gz
                  SIMPLE_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib} {
    read_liberty [file join $lib_dir asap7sc7p5t_[subst $family]]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_64x64 fakeram7_64x256} {
  read_liberty [file join $lib_dir $macro.lib]
}
source [file join [file dirname [info script]] read_layout.tcl]
read_layout -def $::env(DEF_FILE)
set block [ord::get_db_block]

# TIMING
# The flow's own constraints of the layout with the functional mode's derates, scan_en left free as in repair.
# The driving cells name the slow library, which is not read here, so the library option goes.
set source [open $::env(SDC_FILE)]
set text [regsub -all -- {-library \S+ } [read $source] {}]
close $source
set fast_sdc [file rootname $::env(HOPS_FILE)]_fast.sdc
set target [open $fast_sdc w]
puts -nonewline $target $text
close $target
read_sdc $fast_sdc
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_64x64 fakeram7_64x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2

# Location of a cell, or of a port's pin, in microns.
proc location {object} {
  if {[string match *dbBTerm $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$object getLocation] x y
  }
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc is_flop {object} {
  expr {[string match *dbInst $object] && [string match SDF* [[$object getMaster] getName]]}
}

proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# HOLD BUFFER CLASS
# A hold buffer is a scan-hop buffer when everything that it reaches through further hold buffers is a scan input.
proc scan_class {inst} {
  set pending [list $inst]
  set seen [dict create]
  set found {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend found other
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set load [$sink getInst]
      if {[is_hold $load]} {
        lappend pending $load
      } elseif {[string match SDF* [[$load getMaster] getName]] && [[$sink getMTerm] getName] eq "SI"} {
        lappend found scan
      } else {
        lappend found other
      }
    }
  }
  expr {[lsort -unique $found] eq "scan"}
}

# HOP PATHS
# Every scan input or scan output buffer that a net reaches through buffers, with the buffers on the way.
proc hop_paths {net path} {
  set paths {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend paths [list $bterm $path]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend paths [list $iterm $path]
    } elseif {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend paths {*}[hop_paths [[$inst findITerm Y] getNet] [concat $path [list $inst]]]
    }
  }
  return $paths
}

proc pin_value {pin property} {
  set value [get_property [get_pins $pin] $property]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return NA
  }
  return $value
}

proc min_arrival {pin} {
  expr {min([pin_value $pin arrival_min_rise], [pin_value $pin arrival_min_fall])}
}

# Mean of the early and late clock arrival, as the tree's own reports give it.
proc clock_arrival {object} {
  if {![is_flop $object]} {
    return NA
  }
  set pin "[$object getName]/CLK"
  format %.2f [expr {([pin_value $pin arrival_min_rise] + [pin_value $pin arrival_max_rise]) / 2.0}]
}

# CHAINS
# Each chain is followed from its scan input port through buffers to its scan output port. Repair can remove
# or resize the port buffers that the stitch placed, so they are not looked up by name.
set out [open $::env(HOPS_FILE) w]
puts $out [join {chain hop from to from_x from_y to_x to_y length hold_on_path hold_scan_class other_buffers
  launch_clock capture_clock skew same_leaf si_hold_slack buffer_x buffer_y launch_cell qn_fanout clock_to_output
  hop_delay hold_required capture_clock_slew} "\t"]
set chain 0
set scan_class_total 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set source $scan_in
  set net [$scan_in getNet]
  set hop 0
  while 1 {
    set paths [hop_paths $net {}]
    if {[llength $paths] != 1} {
      error "chain $chain forks or stops after hop $hop ([llength $paths] loads)"
    }
    lassign [lindex $paths 0] sink path
    set target [expr {[string match *dbBTerm $sink] ? $sink : [$sink getInst]}]
    set holds [lmap inst $path {if {[is_hold $inst]} {set inst} else continue}]
    set scan_holds [lmap inst $holds {if {[scan_class $inst]} {set inst} else continue}]
    incr scan_class_total [llength $scan_holds]
    lassign [location $source] from_x from_y
    lassign [location $target] to_x to_y
    set length [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
    set launch [clock_arrival $source]
    set capture [clock_arrival $target]
    set skew NA
    set same_leaf NA
    if {[is_flop $source] && [is_flop $target]} {
      set skew [format %.2f [expr {$capture - $launch}]]
      set same_leaf [expr {[[$source findITerm CLK] getNet] eq [[$target findITerm CLK] getNet]}]
    }
    set slack NA
    if {[is_flop $target]} {
      set slack [format %.2f [pin_value "[$target getName]/SI" slack_min]]
    }
    set buffer_x NA
    set buffer_y NA
    if {[llength $holds] > 0} {
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $holds {
        lassign [location $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set buffer_x [format %.1f [expr {$sum_x / [llength $holds]}]]
      set buffer_y [format %.1f [expr {$sum_y / [llength $holds]}]]
    }
    # Launch cell, clock to output and the hop's own delay at the fast corner, earliest edge. The hold
    # requirement is counted from the capture clock, so it holds the library's hold time and the uncertainty.
    set launch_cell NA
    set fanout NA
    set clock_to_output NA
    set hop_delay NA
    set required NA
    set clock_slew NA
    if {[is_flop $source]} {
      set launch_cell [[$source getMaster] getName]
      set fanout [expr {[llength [[[$source findITerm QN] getNet] getITerms]] - 1}]
      set output [min_arrival "[$source getName]/QN"]
      set clock_to_output [format %.2f [expr {$output - [pin_value "[$source getName]/CLK" arrival_min_rise]}]]
    }
    if {[is_flop $target]} {
      set arrival [min_arrival "[$target getName]/SI"]
      if {[is_flop $source]} {
        set hop_delay [format %.2f [expr {$arrival - $output}]]
      }
      set required [format %.2f [expr {$arrival - $slack - [pin_value "[$target getName]/CLK" arrival_max_rise]}]]
      set clock_slew [format %.2f [pin_value "[$target getName]/CLK" slew_min_rise]]
    }
    puts $out [join [list $chain $hop [$source getName] [$target getName] $from_x $from_y $to_x $to_y \
      [format %.2f $length] [llength $holds] [llength $scan_holds] [expr {[llength $path] - [llength $holds]}] \
      $launch $capture $skew $same_leaf $slack $buffer_x $buffer_y $launch_cell $fanout $clock_to_output \
      $hop_delay $required $clock_slew] "\t"]
    if {![is_flop $target]} {
      break
    }
    set source $target
    set net [[$target findITerm QN] getNet]
    incr hop
  }
  incr chain
}
close $out
puts "scan chains $chain, scan-hop hold buffers $scan_class_total"
