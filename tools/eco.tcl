set block_input $::env(ECO_INPUT)
set block_output $::env(ECO_OUTPUT)
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_aim $::env(ECO_HOLD_AIM)
set setup_margin $::env(ECO_SETUP_MARGIN)
set setup_aim $::env(ECO_SETUP_AIM)
set repair_enabled $::env(ECO_REPAIR)
set shift_sdc $::env(ECO_SHIFT_SDC)
set started [clock seconds]
file delete $block_output

# LIBRARIES AND DATABASE
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $block_input
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# The technology LEF gives the cut layers no resistance, so the extraction
# takes the platform's per-cut values (ohms) from its RC settings.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# Extracts the routed metal and hands it to every scene of both modes. The
# functional constraints are read again once the parasitics are in, because
# the port budgets count from the registers' mean clock arrival.
proc load_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  read_spef -name extracted $spef
  read_sdc -mode func $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
}

# Worst setup and hold slack of every scene against the margins. Returns the
# kinds of check that miss, setup and hold.
proc judge {label} {
  set misses {}
  set ::worst_setup 1e9
  foreach scene [sta::scenes] {
    set name [$scene name]
    set setup [worst_slack -max -scene $name]
    set hold [worst_slack -min -scene $name]
    puts [format "ECO %s %-10s setup %8.2f ps  hold %8.2f ps" $label $name $setup $hold]
    set ::worst_setup [expr {min($::worst_setup, $setup)}]
    if {$setup < $::setup_margin && "setup" ni $misses} {
      lappend misses setup
    }
    if {$hold < $::hold_margin && "hold" ni $misses} {
      lappend misses hold
    }
  }
  return $misses
}

# Each net's pins with their cells' masters and places, to find the nets that
# a repair and its legalization touched.
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc count_cells {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

# TIMING BEFORE
set ::clock_tree_built 1
read_sdc -mode func $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
load_parasitics $::env(OBJECTS_DIR)/eco_before.spef

# Shift mode gets scenes of its own on the same parasitics, so that its hold
# is judged beside the functional mode's.
if {$shift_sdc ne ""} {
  read_sdc -mode shift $shift_sdc
  foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES) -spef extracted
  }
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
} else {
  puts "ECO shift mode not judged: ECO_SHIFT_SDC is not set"
}

puts "ECO margins: setup $setup_margin ps, hold $hold_margin ps (repair aims at $setup_aim and $hold_aim ps)"
set misses [judge before]
set setup_short [expr {$::worst_setup < $setup_aim}]
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 2
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 2

if {[llength $misses] == 0 && !$setup_short} {
  puts "ECO had nothing to do: every scene meets the margins, so the output is the input database"
  set source [open $block_input rb]
  set target [open $block_output wb]
  chan copy $source $target
  close $source
  close $target
  puts "ECO run time [expr {[clock seconds] - $started}] s"
  exit 0
}
puts "ECO misses: $misses[expr {$setup_short ? {, setup short of its aim} : {}}]"
if {!$repair_enabled} {
  puts "ECO FAILED: repair is turned off (ECO_REPAIR=0) and the misses stand"
  exit 1
}

# REPAIR
set cells_before [count_cells]
set pins_before [net_pins]
remove_fillers

# Every cell of the routed layout is locked, so that legalization moves only
# the cells that the repair adds or resizes.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The repair may add and swap cells of the same footprint, but must not take
# cells out, rebuild logic, move cells or touch the clock tree.
global_route -start_incremental
if {"setup" in $misses || $setup_short} {
  repair_timing -setup -setup_margin $setup_aim -match_cell_footprint -skip_remap \
    -skip_buffer_removal -skip_cell_moves -skip_last_gasp -verbose
}
repair_timing -hold -hold_margin $hold_aim -setup_margin $setup_margin -hold_missed_only \
  -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set pins_after [net_pins]
set rerouted {}
dict for {name terms} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
    lappend rerouted $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
set cells_added [expr {[count_cells] - $cells_before}]
puts "ECO cells added: $cells_added"
puts "ECO nets rerouted: [llength $rerouted]"

# ROUTING
# A pin that the router finds no way into stops it with DRT-1231, also on a
# net that the repair left alone. Such nets lose their wires too and the
# route is run again.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  set stuck {}
  foreach {match kind name} [regexp -all -inline {(net|pin) ([^ \n,;:]+)} $message] {
    if {$kind eq "net"} {
      lappend stuck $name
    } elseif {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend stuck [[$iterm getNet] getName]
      }
    }
  }
  if {$attempt > 3 || ![string match *DRT-1231* $message] || [llength $stuck] == 0} {
    error "detailed_route stopped: $message"
  }
  foreach name [lsort -unique $stuck] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  puts "ECO route attempt $attempt stopped on pins without access, nets unrouted again: [lsort -unique $stuck]"
}
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
set opens [check_wiring]
puts "ECO route violations $violations, antenna violations $antennas, wiring faults $opens"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# TIMING AFTER
load_parasitics $::env(OBJECTS_DIR)/eco_after.spef
set misses [judge after]
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 2
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 2
puts "ECO cells added: $cells_added, nets rerouted: [llength [lsort -unique $rerouted]]"
puts "ECO run time [expr {[clock seconds] - $started}] s"

if {[llength $misses] > 0 || $violations + $antennas + $opens > 0} {
  puts "ECO FAILED: misses after repair: $misses"
  exit 1
}
write_db $block_output
puts "ECO wrote $block_output"
