set block_input $::env(ECO2_INPUT)
set block_output $::env(ECO2_OUTPUT)
set change_file $::env(ECO2_REPORT)
set setup_margin $::env(ECO2_SETUP_MARGIN)
set hold_margin $::env(ECO2_HOLD_MARGIN)
set shift_sdc $::env(ECO2_SHIFT_SDC)
set started [clock seconds]
file delete $block_output $change_file

# LIBRARIES AND DATABASE
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $block_input
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The technology LEF gives the cut layers no resistance, so the extraction
# takes the platform's per-cut values (ohms) from its RC settings.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# TIMING PROCEDURES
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

# Worst setup and hold of every scene. Release 1.4's layout already reads
# below the margins in places, so a scene misses only where it is below a
# margin and worse than before the edit.
proc judge {label} {
  set misses {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    set setup [worst_slack -max -scene $name]
    set hold [worst_slack -min -scene $name]
    puts [format "ECO2 %s %-10s setup %8.2f ps  hold %8.2f ps" $label $name $setup $hold]
    if {[info exists ::worst_before($name)]} {
      lassign $::worst_before($name) setup_before hold_before
      if {$setup < $::setup_margin && $setup < $setup_before} {
        lappend misses "$name setup"
      }
      if {$hold < $::hold_margin && $hold < $hold_before} {
        lappend misses "$name hold"
      }
    } else {
      set ::worst_before($name) [list $setup $hold]
    }
  }
  return $misses
}

# Worst setup and hold of a pin over every scene.
proc pin_slacks {name} {
  set pin [get_pins $name]
  list [get_property $pin slack_max] [get_property $pin slack_min]
}

proc report_pins {label pins} {
  set misses {}
  foreach name $pins {
    lassign [pin_slacks $name] setup hold
    puts [format "ECO2 %s %-44s setup %8.2f ps  hold %8.2f ps" $label $name $setup $hold]
    if {$setup < $::setup_margin || $hold < $::hold_margin} {
      lappend misses $name
    }
  }
  return $misses
}

# LAYOUT PROCEDURES
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in $::block_input"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

proc expect_driver {net inst_name pin_name} {
  set driver [driver_of $net]
  if {[[$driver getInst] getName] ne $inst_name || [[$driver getMTerm] getName] ne $pin_name} {
    error "net [$net getName] is driven by [[$driver getInst] getName]/[[$driver getMTerm] getName], not $inst_name/$pin_name"
  }
}

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc middle {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Master, place and orientation of every cell, fill included.
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}

proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [list PORT [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc wire_shapes {} {
  set shapes [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set entries {}
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
      lappend entries [$wire getOpcode $index] [$wire getData $index]
    }
    dict set shapes [$net getName] $entries
  }
  return $shapes
}

# Every special net's wires, the supply mesh on M8 and M9 among them.
proc special_shapes {} {
  set shapes {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [expr {[$box getTechLayer] eq "NULL" ? "via" : [[$box getTechLayer] getName]}]
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

proc chain_flops {port} {
  set flops {}
  set loads [scan_loads [$port getNet]]
  while {[llength $loads] == 1} {
    set flop [[lindex $loads 0] getInst]
    lappend flops [$flop getName]
    if {[llength $flops] > 2000} {
      error "scan chain from [$port getName] does not end"
    }
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  if {[llength $loads] > 1} {
    error "scan chain from [$port getName] forks after [llength $flops] flops"
  }
  return $flops
}

proc all_chains {} {
  set chains {}
  for {set chain 0} {[set port [$::block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    lappend chains [chain_flops $port]
  }
  return $chains
}

# TIMING BEFORE
set ::clock_tree_built 1
read_sdc -mode func $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
load_parasitics $::env(OBJECTS_DIR)/eco2_before.spef
read_sdc -mode shift $shift_sdc
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES) -spef extracted
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
# The shift scenes read the func scenes' figures until the parasitics are
# loaded again.
load_parasitics $::env(OBJECTS_DIR)/eco2_before.spef
puts "ECO2 margins: setup $setup_margin ps, hold $hold_margin ps"
judge before

# THE READ ENABLE
# The planner's read enable is the NOR2 below, ahead of the AND2 that holds it
# low while scan_en is high. The AND2 drives the read port's clock gate and the
# macro's ren_in. The NOR2 becomes a NOR3 whose third input is the unused-read
# term, so that the gate and ren_in follow together, and the NOR2 is left in
# place without a load. The flops give QN alone.
#   bypassed     p1_from_p2 | p1_from_p3         NAND2 of both QN
#   read_unused  stall ? bypassed : p0_from_p2   AO22 with stall_q and its QN
#   read_enable  ~(~needed | clash | unused)     NOR3
set enable_gate [find_inst u_planner._0631_]
set scan_gate [find_inst _2751_]
set from_p2_flop [find_inst {u_planner.p1_from_p2$_SDFF_PP0_}]
set from_p3_flop [find_inst {u_planner.p1_from_p3$_SDFF_PP0_}]
set stall_flop [find_inst {u_planner.stall_q$_SDFF_PP0_}]
set stall_inverter [find_inst u_planner._0605_]

set enable_net [pin_net $scan_gate B]
expect_driver $enable_net [$enable_gate getName] Y
set not_needed [pin_net $enable_gate A]
set clash [pin_net $enable_gate B]
set from_p2_next [pin_net $from_p2_flop D]
set from_p2_low [pin_net $from_p2_flop QN]
set from_p3_low [pin_net $from_p3_flop QN]
set stall_low [pin_net $stall_flop QN]
set stall_high [pin_net $stall_inverter Y]
expect_driver $stall_high [$stall_inverter getName] Y
if {[pin_net $stall_inverter A] ne $stall_low} {
  error "[$stall_inverter getName] does not invert the stall flop"
}
set scan_gate_loads [lmap iterm [[pin_net $scan_gate Y] getITerms] {
  if {[$iterm isInputSignal]} { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] } else continue
}]
puts "ECO2 read enable [$enable_net getName] from [$enable_gate getName], loads of [$scan_gate getName]: $scan_gate_loads"

set endpoints [list {u_plan_rf.u_gate_read.u_icg/ENA} {u_plan_rf.u_macro/ren_in} \
  {u_planner.p1_from_p2$_SDFF_PP0_/D}]
report_pins before $endpoints
report_checks -path_delay max -through [get_pins [$enable_gate getName]/Y] -scenes slow -format full -digits 2

# Every input pin on the nets that the edit will take loads from or add loads
# to, whose wires are routed again.
set edited_nets [list $not_needed $clash $from_p2_next $from_p2_low $from_p3_low $stall_low $stall_high]
set edited_pins {}
foreach net $edited_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend edited_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_pins "before, load" $edited_pins

# LAYOUT BEFORE
set places_before [cell_places]
set pins_before [net_pins]
set shapes_before [wire_shapes]
set special_before [special_shapes]
set chains_before [all_chains]
puts "ECO2 scan chains before: [llength $chains_before], [llength [concat {*}$chains_before]] flops"

# SPARES
# Each gate takes the free spare of its kind, in the nearest cluster whose
# middle lies within 40 um of the gate's driver and loads. A free spare has
# every input on its cluster's tie-low net and its output open. Gates are
# chosen from the read enable back, so that each knows where its load sits.
proc cluster_middles {} {
  set sums [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_c([0-9]+)_} [$inst getName] -> cluster]} {
      lassign [middle $inst] x y
      dict update sums $cluster entry {
        lassign [expr {[info exists entry] ? $entry : {0 0 0}}] sum_x sum_y count
        set entry [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
      }
    }
  }
  set middles [dict create]
  dict for {cluster entry} $sums {
    lassign $entry sum_x sum_y count
    dict set middles $cluster [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $middles
}
set middles [cluster_middles]
set reach [expr {40 * $dbu}]
set used {}

proc is_free {inst} {
  regexp {^spare_c([0-9]+)_} [$inst getName] -> cluster
  set tie "spare_c${cluster}_low"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $tie} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Returns the spare of a kind nearest to the given places, with its cluster.
proc take_spare {kind places} {
  set best {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_c(\[0-9\]+)_${kind}_\[0-9\]+\$" $name -> cluster] || $name in $::used || ![is_free $inst]} {
      continue
    }
    set cluster_middle [dict get $::middles $cluster]
    set far 0
    set cost 0
    foreach place $places {
      set far [expr {max($far, [distance $cluster_middle $place])}]
      set cost [expr {$cost + [distance [middle $inst] $place]}]
    }
    if {$far <= $::reach && ($best eq "" || $cost < [lindex $best 1])} {
      set best [list $inst $cost $cluster $far]
    }
  }
  if {$best eq ""} {
    error "no free $kind spare in a cluster within 40 um of [lmap place $places {lmap value $place {microns $value}}]"
  }
  lassign $best inst cost cluster far
  lappend ::used [$inst getName]
  puts "ECO2 spare [$inst getName] ([[$inst getMaster] getName]), cluster $cluster, middle [microns $far] um from the farthest pin"
  return $inst
}

proc driver_place {net} {
  middle [[driver_of $net] getInst]
}

set enable_spare [take_spare nor3 [list [driver_place $not_needed] [driver_place $clash] [middle $scan_gate]]]
set unused_spare [take_spare ao22 [list [driver_place $stall_high] [driver_place $stall_low] \
  [driver_place $from_p2_next] [middle $enable_spare]]]
set bypass_spare [take_spare nand2 [list [driver_place $from_p2_low] [driver_place $from_p3_low] \
  [middle $unused_spare]]]

# CONNECTION
# A pin can't leave a dont_touch net, so the used spares and their tie net lose
# the flag. The TIELO and the other spares keep it.
set tie_nets {}
foreach inst [list $enable_spare $unused_spare $bypass_spare] {
  $inst setDoNotTouch 0
  regexp {^spare_c([0-9]+)_} [$inst getName] -> cluster
  set tie [$block findNet "spare_c${cluster}_low"]
  if {$tie ni $tie_nets} {
    lappend tie_nets $tie
    $tie setDoNotTouch 0
  }
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "could not add net $name"
  }
  return $net
}

set rewired {}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "open" : [$old getName]}]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::rewired [list [$inst getName] $pin $old_name [$net getName]]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

set bypassed [add_net eco2_bypassed]
set read_unused [add_net eco2_read_unused]
set read_enable [add_net eco2_read_enable]

connect $bypass_spare A $from_p2_low
connect $bypass_spare B $from_p3_low
connect $bypass_spare Y $bypassed

connect $unused_spare A1 $stall_high
connect $unused_spare A2 $bypassed
connect $unused_spare B1 $stall_low
connect $unused_spare B2 $from_p2_next
connect $unused_spare Y $read_unused

connect $enable_spare A $not_needed
connect $enable_spare B $clash
connect $enable_spare C $read_unused
connect $enable_spare Y $read_enable

connect $scan_gate B $read_enable

foreach tie $tie_nets {
  $tie setDoNotTouch 1
}
foreach entry $rewired {
  puts "ECO2 rewired [join $entry { }]"
}

# ROUTING
# Every net whose pins changed loses its wires and is routed again.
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
puts "ECO2 nets to route: [llength $rerouted] ([lsort $rerouted])"

set new_pins [list [$bypass_spare getName]/Y [$unused_spare getName]/Y [$enable_spare getName]/Y]

# A pin that the router finds no way into stops it with DRT-1231, also on a net
# that the edit left alone. Such nets lose their wires too and the route is run
# again.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco2_drc.rpt -droute_end_iter 64 -verbose 1]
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
  puts "ECO2 route attempt $attempt stopped on pins without access, nets unrouted again: [lsort -unique $stuck]"
}
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco2_antennas.log]
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "ECO2 route violations $violations, antenna violations $antennas, nets without wires [llength $unrouted]"

# CHANGES
# No cell, fill or supply shape may change. The router may change the wires of
# nets beside the edit, which are listed apart.
set places_after [cell_places]
set changed_cells {}
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
    lappend changed_cells $name
  }
}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    lappend changed_cells $name
  }
}
set special_changed [expr {[special_shapes] ne $special_before}]
set shapes_after [wire_shapes]
set rerouted [lsort -unique $rerouted]
set neighbours {}
dict for {name entries} $shapes_after {
  if {$name ni $rerouted && (![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $entries)} {
    lappend neighbours $name
  }
}
set chains_after [all_chains]
set chains_changed [expr {$chains_after ne $chains_before}]
puts "ECO2 scan chains after: [llength $chains_after], [llength [concat {*}$chains_after]] flops"

set report [open $change_file w]
puts $report "# spares used: [llength $used]"
foreach name $used {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $report "spare $name [[$inst getMaster] getName] [microns $x] [microns $y]"
}
puts $report "# pins rewired: [llength $rewired]"
foreach entry $rewired {
  lassign $entry name pin old_net new_net
  puts $report "rewired $name $pin $old_net to $new_net"
}
puts $report "# cells changed: [llength $changed_cells]"
foreach name $changed_cells {
  puts $report "changed $name"
}
puts $report "# nets rerouted: [expr {[llength $rerouted] + [llength $neighbours]}]"
foreach name $rerouted {
  puts $report "rerouted $name"
}
foreach name [lsort $neighbours] {
  puts $report "rerouted $name (beside the edit)"
}
close $report

# TIMING AFTER
load_parasitics $::env(OBJECTS_DIR)/eco2_after.spef
set misses [judge after]
set new_misses [report_pins "detailed route" [concat $endpoints $new_pins]]
lappend new_misses {*}[report_pins "after, load" $edited_pins]
report_checks -path_delay max -through [get_pins [$enable_spare getName]/Y] -scenes slow -format full -digits 2
report_checks -path_delay min -through [get_pins [$enable_spare getName]/Y] -scenes fast -format full -digits 2
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 2
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 2
report_checks -path_delay min -scenes shift_fast -group_path_count 5 -format end -digits 2

puts "ECO2 spares used: [llength $used], pins rewired: [llength $rewired], cells changed: [llength $changed_cells], nets rerouted: [llength $rerouted] and [llength $neighbours] beside the edit"
puts "ECO2 changes listed in $change_file"
puts "ECO2 run time [expr {[clock seconds] - $started}] s"

set faults {}
if {[llength $changed_cells] > 0} {
  lappend faults "cells added, removed, resized or moved: [lrange $changed_cells 0 9]"
}
if {$special_changed} {
  lappend faults "the supply wires changed"
}
if {$chains_changed} {
  lappend faults "the scan chains changed"
}
if {[llength $misses] > 0} {
  lappend faults "misses over the layout: $misses"
}
if {[llength $new_misses] > 0} {
  lappend faults "misses on the new paths: $new_misses"
}
if {$violations + $antennas + [llength $unrouted] > 0} {
  lappend faults "routing: $violations violations, $antennas antenna violations, unrouted [lrange $unrouted 0 9]"
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "ECO2 FAILED: $fault"
  }
  exit 1
}
write_db $block_output
puts "ECO2 wrote $block_output"

# GLOBAL ROUTE ESTIMATE
# The slack of the new gates on the global route that guided the detailed
# route. The estimate is taken last, because the extracted parasitics read
# after it do not replace it in every scene.
estimate_parasitics -global_routing
report_pins "global route" [concat $endpoints $new_pins]
report_checks -path_delay max -through [get_pins [$enable_spare getName]/Y] -scenes slow -format full -digits 2
