define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(PLANT_INPUT)
set block [ord::get_db_block]

# TIMING OF THE ROUTED COPY
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/plant.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/plant.spef
}
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Hold slack at a pin in one scene, the lesser of rise and fall.
proc pin_hold {pin scene} {
  with_output_to_variable text [list report_slack -scene $scene -digits 3 [get_pins $pin]]
  if {![regexp {\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text -> rise fall]} {
    error "no hold slack at $pin in $scene: $text"
  }
  expr {min($rise, $fall)}
}

# The one input pin that a net drives, or nothing for a port or several loads.
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
    return ""
  }
  lindex $loads 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Earliest arrival at a pin in one scene, over clocks and edges.
proc early_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  set times [regexp -all -inline { [rf] (-?[0-9.]+):} $text]
  if {[llength $times] == 0} {
    error "no arrival at $pin in $scene: $text"
  }
  tcl::mathfunc::min {*}[lmap {match time} $times {set time}]
}

# CHOICE OF THE HOLD BUFFERS
# A chain of hold buffers that drives a flop's D pin alone is taken out, the
# one whose removal leaves the least hold slack at the fast corner. The D pin
# keeps the miss in the functional mode.
set choice {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set sink [single_load [[$inst findITerm Y] getNet]]
  if {$sink eq ""} {
    continue
  }
  set sink_inst [$sink getInst]
  if {[[$sink getMTerm] getName] ne "D" || ![string match SDF* [[$sink_inst getMaster] getName]]} {
    continue
  }
  set chain [list $inst]
  while 1 {
    set driver [net_driver [[[lindex $chain 0] findITerm A] getNet]]
    if {$driver eq "NULL" || ![string match hold* [$driver getName]]
        || [single_load [[$driver findITerm Y] getNet]] eq ""} {
      break
    }
    set chain [linsert $chain 0 $driver]
  }
  set pin_name "[$sink_inst getName]/D"
  set slack [pin_hold $pin_name fast]
  set delay [expr {[early_arrival $pin_name fast] - [early_arrival "[[lindex $chain 0] getName]/A" fast]}]
  if {$choice eq {} || $slack - $delay < [lindex $choice 3] - [lindex $choice 4]} {
    set choice [list $chain $sink $pin_name $slack $delay]
  }
}
if {$choice eq {}} {
  error "no hold buffer drives a flop's D pin alone"
}
lassign $choice chain sink pin_name slack delay
set buffer_names [lmap buffer $chain {$buffer getName}]
puts [format "PLANT removes %s ahead of %s: hold slack %.2f ps at the fast corner, chain delay %.2f ps" \
  $buffer_names $pin_name $slack $delay]

# BYPASS
remove_fillers
global_route -start_incremental
set input [[[lindex $chain 0] findITerm A] getNet]
$sink disconnect
$sink connect $input
foreach buffer $chain {
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
if {[$input getWire] ne "NULL"} {
  odb::dbWire_destroy [$input getWire]
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
set opens [check_wiring]
if {$violations + $opens > 0} {
  error "the bypass left $violations route violations and $opens wiring faults"
}
filler_placement $::env(FILL_CELLS)
global_connect

# TIMING OF THE PLANTED COPY
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/plant.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/plant.spef
}
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  puts [format "PLANT %s hold %.2f ps at %s, worst %.2f ps" $corner \
    [pin_hold $pin_name $corner] $pin_name [worst_slack -min -scene $corner]]
}

write_db $::env(PLANT_OUTPUT)
write_def $::env(PLANT_DEF)
set note [open $::env(PLANT_NOTE) w]
puts $note "buffers $buffer_names"
puts $note "endpoint $pin_name"
close $note
