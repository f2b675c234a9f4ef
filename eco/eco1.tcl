set block_input $::env(ECO1_INPUT)
set block_output $::env(ECO1_OUTPUT)
set change_file $::env(ECO1_CHANGES)
set hold_aim $::env(ECO1_HOLD_AIM)
set hold_margin $::env(ECO1_HOLD_MARGIN)
set setup_margin $::env(ECO1_SETUP_MARGIN)
set shift_sdc $::env(ECO1_SHIFT_SDC)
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
set_dont_use $::env(DONT_USE_CELLS)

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

# Worst setup and hold of every scene, over the whole layout, against the
# margins. Returns the kinds of check that miss.
proc judge {label} {
  set misses {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    set setup [worst_slack -max -scene $name]
    set hold [worst_slack -min -scene $name]
    puts [format "ECO1 %s %-10s setup %8.2f ps  hold %8.2f ps" $label $name $setup $hold]
    if {$setup < $::setup_margin && "setup" ni $misses} {
      lappend misses setup
    }
    if {$hold < $::hold_margin && "hold" ni $misses} {
      lappend misses hold
    }
  }
  return $misses
}

# Worst slack of each pin over every scene, as {pin setup hold}.
proc pin_slacks {pins} {
  set slacks {}
  foreach name $pins {
    set pin [get_pins $name]
    lappend slacks [list $name [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

proc report_pins {label pins} {
  foreach entry [pin_slacks $pins] {
    set figures [lmap value [lrange $entry 1 2] {
      if {[string is double -strict $value] && $value < 1e30} {
        format %.2f $value
      } else {
        set value
      }
    }]
    puts [format "ECO1 %s %-48s setup %8s ps  hold %8s ps" $label [lindex $entry 0] {*}$figures]
  }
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

proc add_cell {master name location} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "could not add $name ($master)"
  }
  $cell setOrient R0
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  lappend ::added $cell
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "could not add net $name"
  }
  return $net
}

proc is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# Master, place and orientation of every cell, fill apart.
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    if {![is_fill $inst]} {
      dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

proc fill_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    if {[is_fill $inst]} {
      dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return $places
}

# Each net's pins with their cells' places, to find the nets that the edit
# touched.
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [list PORT [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# The wiring of every routed net, entry by entry.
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

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Scan inputs that a net feeds, through buffers, delay cells and inverters.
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

# Flops of a chain from its scan input port, in order.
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
load_parasitics $::env(OBJECTS_DIR)/eco1_before.spef
read_sdc -mode shift $shift_sdc
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES) -spef extracted
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
puts "ECO1 margins: setup $setup_margin ps, hold $hold_margin ps (new paths aim at $hold_aim ps)"
judge before
set enable_pins [list u_regs._1939_/Y {u_regs.enable_q$_SDFF_PP0_/D} {u_regs.core_idle_q$_SDFF_PP0_/D}]
report_pins before $enable_pins
report_checks -path_delay max -through [get_pins u_regs._1939_/Y] -scenes slow -format end -digits 2

# LAYOUT BEFORE
set places_before [cell_places]
set fill_before [fill_places]
set pins_before [net_pins]
set chains_before [all_chains]
set shapes_before [wire_shapes]
puts "ECO1 scan chains before: [llength $chains_before], [llength [concat {*}$chains_before]] flops"

# CELLS OF THE PATCH
# The patch is written out cell by cell rather than copied from the new
# netlist, whose gate and net names do not match the layout's. The hold
# counter and the synchronizer of the reg_rst_n pin sit beside the enable gate.
# The gate stays in place as the NOR2 root of the enable, so that every load of
# the enable keeps its drive, and its first input becomes an OR3 of the
# synchronized enable, the pin seen in the core and enable_held, all active
# low. The reset seen in the core stays on the root: its QN also drives the
# scan input of toggle_tick[1], whose hold fell to 11.2 ps when the OR3 took
# the root's load off that net.
# The idle flag gains one AND gate ahead of its D pin.
set enable_gate [find_inst u_regs._1939_]
set enable_sync_flop [find_inst {u_regs.u_sync_to_core.stage2\[1\]$_DFF_P_}]
set reset_seen_flop [find_inst {u_regs.u_sync_to_core.stage2\[2\]$_DFF_P_}]
set enable_flop [find_inst {u_regs.enable_q$_SDFF_PP0_}]
set idle_flop [find_inst {u_regs.core_idle_q$_SDFF_PP0_}]
set span_flop [find_inst {u_ingest.span_accepted$_SDFF_PP0_}]
set reset_pin_flop [find_inst {u_reg_reset.stage1$_DFF_P_}]
set enable_sync_low [pin_net $enable_sync_flop QN]
set reset_seen_low [pin_net $reset_seen_flop QN]
set enable [pin_net $enable_gate Y]
set idle_next [pin_net $idle_flop D]
set span_low [pin_net $span_flop QN]
set reset_pin [pin_net $reset_pin_flop D]
if {[pin_net $enable_gate A] ne $enable_sync_low || [pin_net $enable_gate B] ne $reset_seen_low} {
  error "u_regs._1939_ is not the NOR of the synchronized enable and reset"
}

# The register reset's first stage samples the pin through its input buffer,
# which the new synchronizer shares.
set pin_buffer NULL
foreach iterm [$reset_pin getITerms] {
  if {[$iterm isOutputSignal]} {
    set pin_buffer [$iterm getInst]
  }
}
if {$pin_buffer eq "NULL" || [[$pin_buffer getMaster] getName] ni {HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
    || "reg_rst_n" ni [lmap bterm [[pin_net $pin_buffer A] getBTerms] {$bterm getName}]} {
  error "[$reset_pin getName] is not the buffered reg_rst_n pin"
}

# The new flops take the names that synthesis of the patched RTL gave them, so
# that the checks pair them with the RTL's registers.
set netlist_file [open $::env(ECO1_NETLIST)]
set netlist [read $netlist_file]
close $netlist_file
set flop_names {}
foreach register {u_sync_reg_pin.stage1 u_sync_reg_pin.stage2 hold_count[0] hold_count[1] hold_count[2] enable_held} {
  set quoted [string map {[ \\[ ] \\] . \\. $ \\$} "u_regs.$register"]
  set pattern "\n *DFFHQNx(\[1-3\])_ASAP7_75t_L \\\\(${quoted}\\$\[^ \]*) "
  set found [regexp -all -inline $pattern $netlist]
  if {[llength $found] != 3} {
    error "synthesis gives [expr {[llength $found] / 3}] flops for u_regs.$register, not one"
  }
  lassign $found - drive name
  if {$drive ne "1"} {
    error "synthesis maps $name to drive $drive; the patch places SDFHx1"
  }
  # The layout keeps a bracket inside a cell name escaped, as the release's
  # registers have it.
  lappend flop_names [string map {[ \\[ ] \\]} $name]
}
unset netlist
puts "ECO1 new registers: $flop_names"

# Every cell of the layout is locked, so that legalization moves only the new
# cells.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set start [$enable_gate getLocation]
# The idle gate starts beside span_accepted, whose QN also starts the span
# counter's carry chain. The long wire then lies on the idle flag's side,
# which has several hundred ps to spare.
set idle_start [$span_flop getLocation]
set removed {}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set added {}
lassign $flop_names pin_stage1_name pin_stage2_name count0_name count1_name count2_name held_name
set pin_stage1 [add_cell SDFHx1_ASAP7_75t_L $pin_stage1_name $start]
set pin_stage2 [add_cell SDFHx1_ASAP7_75t_L $pin_stage2_name $start]
set count0_flop [add_cell SDFHx1_ASAP7_75t_L $count0_name $start]
set count1_flop [add_cell SDFHx1_ASAP7_75t_L $count1_name $start]
set count2_flop [add_cell SDFHx1_ASAP7_75t_L $count2_name $start]
set held_flop [add_cell SDFHx1_ASAP7_75t_L $held_name $start]
set pin_stage_inverter [add_cell INVx1_ASAP7_75t_L u_regs.eco1_pin_stage_inverter $start]
set active_gate [add_cell NOR2x1_ASAP7_75t_L u_regs.eco1_hold_active_gate $start]
set count0_inverter [add_cell INVx1_ASAP7_75t_L u_regs.eco1_count0_inverter $start]
set count1_inverter [add_cell INVx1_ASAP7_75t_L u_regs.eco1_count1_inverter $start]
set count0_gate [add_cell OA211x2_ASAP7_75t_L u_regs.eco1_count0_gate $start]
set count1_term_gate [add_cell XNOR2x1_ASAP7_75t_L u_regs.eco1_count1_term_gate $start]
set count1_gate [add_cell AND2x2_ASAP7_75t_L u_regs.eco1_count1_gate $start]
set carry_gate [add_cell NOR2x1_ASAP7_75t_L u_regs.eco1_count_carry_gate $start]
set count2_term_gate [add_cell XNOR2x1_ASAP7_75t_L u_regs.eco1_count2_term_gate $start]
set count2_gate [add_cell AND2x2_ASAP7_75t_L u_regs.eco1_count2_gate $start]
set full_gate [add_cell NOR3x1_ASAP7_75t_L u_regs.eco1_count_full_gate $start]
set held_gate [add_cell AND2x2_ASAP7_75t_L u_regs.eco1_held_gate $start]
set enable_rest_gate [add_cell OR3x1_ASAP7_75t_L u_regs.eco1_enable_rest_gate $start]
set idle_gate [add_cell AND2x2_ASAP7_75t_L u_regs.eco1_idle_gate $idle_start]

set pin_stage1_low [add_net u_regs.eco1_pin_stage1_n]
set pin_stage2_next [add_net u_regs.eco1_pin_stage2_next]
set pin_seen_low [add_net u_regs.eco1_pin_seen_n]
set active [add_net u_regs.eco1_hold_active]
set count0_low [add_net u_regs.eco1_count0_n]
set count1_low [add_net u_regs.eco1_count1_n]
set count2_low [add_net u_regs.eco1_count2_n]
set count0 [add_net u_regs.eco1_count0]
set count1 [add_net u_regs.eco1_count1]
set count0_next [add_net u_regs.eco1_count0_next]
set count1_term [add_net u_regs.eco1_count1_term]
set count1_next [add_net u_regs.eco1_count1_next]
set carry [add_net u_regs.eco1_count_carry]
set count2_term [add_net u_regs.eco1_count2_term]
set count2_next [add_net u_regs.eco1_count2_next]
set full [add_net u_regs.eco1_count_full]
set held_next [add_net u_regs.eco1_held_next]
set held_low [add_net u_regs.eco1_held_n]
set enable_rest_low [add_net u_regs.eco1_enable_rest_n]
set idle_next_masked [add_net u_regs.eco1_idle_next]

# LOGIC
# The flops give QN alone. The counter runs while the synchronized enable and
# the synchronized pin are both high: it counts 0 to 4 and stays at 4, and from
# 5, 6 and 7 it steps on to 6, 7 and 0 as the RTL's adder does. enable_held
# follows a count of 4 one cycle later.
#   next bit 0  active & ~c0 & (~c2 | c1)
#   next bit 1  active & (c1 ^ c0)
#   next bit 2  active & (c2 ^ (c1 & c0))
#   held next   active & c2 & ~c1 & ~c0
foreach {cell pin net} [list \
  $pin_stage1 D $reset_pin \
  $pin_stage1 QN $pin_stage1_low \
  $pin_stage_inverter A $pin_stage1_low \
  $pin_stage_inverter Y $pin_stage2_next \
  $pin_stage2 D $pin_stage2_next \
  $pin_stage2 QN $pin_seen_low \
  $active_gate A $enable_sync_low \
  $active_gate B $pin_seen_low \
  $active_gate Y $active \
  $count0_flop QN $count0_low \
  $count1_flop QN $count1_low \
  $count2_flop QN $count2_low \
  $count0_inverter A $count0_low \
  $count0_inverter Y $count0 \
  $count1_inverter A $count1_low \
  $count1_inverter Y $count1 \
  $count0_gate A1 $count2_low \
  $count0_gate A2 $count1 \
  $count0_gate B $count0_low \
  $count0_gate C $active \
  $count0_gate Y $count0_next \
  $count0_flop D $count0_next \
  $count1_term_gate A $count1_low \
  $count1_term_gate B $count0 \
  $count1_term_gate Y $count1_term \
  $count1_gate A $active \
  $count1_gate B $count1_term \
  $count1_gate Y $count1_next \
  $count1_flop D $count1_next \
  $carry_gate A $count1_low \
  $carry_gate B $count0_low \
  $carry_gate Y $carry \
  $count2_term_gate A $count2_low \
  $count2_term_gate B $carry \
  $count2_term_gate Y $count2_term \
  $count2_gate A $active \
  $count2_gate B $count2_term \
  $count2_gate Y $count2_next \
  $count2_flop D $count2_next \
  $full_gate A $count2_low \
  $full_gate B $count1 \
  $full_gate C $count0 \
  $full_gate Y $full \
  $held_gate A $active \
  $held_gate B $full \
  $held_gate Y $held_next \
  $held_flop D $held_next \
  $held_flop QN $held_low \
  $enable_rest_gate A $enable_sync_low \
  $enable_rest_gate B $pin_seen_low \
  $enable_rest_gate C $held_low \
  $enable_rest_gate Y $enable_rest_low \
  $idle_gate A $idle_next \
  $idle_gate B $span_low \
  $idle_gate Y $idle_next_masked] {
  [$cell findITerm $pin] connect $net
}

# The enable gate now takes the OR3 in place of the synchronized enable.
set rewired [list [list [$enable_gate getName] A [$enable_sync_low getName] [$enable_rest_low getName]]]
[$enable_gate findITerm A] disconnect
[$enable_gate findITerm A] connect $enable_rest_low

# The idle flag now takes the masked next state.
[$idle_flop findITerm D] disconnect
[$idle_flop findITerm D] connect $idle_next_masked

# PLACEMENT
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach cell $added {
  set origin [expr {$cell eq $idle_gate ? $idle_start : $start}]
  set moved [expr {[distance [$cell getLocation] $origin] / double([$block getDbUnitsPerMicron])}]
  if {$moved > 20} {
    error "[$cell getName] was legalized [format %.1f $moved] um from its start"
  }
}

# CLOCK, SCAN ENABLE AND CHAIN
# The new flops join the clk leaf and the scan enable net of the nearest clk
# scan flop, and follow it in its chain, the pin synchronizer's first stage
# directly ahead of its second. A synchronizer's first stage and a chain's last
# flop are passed over, so that no synchronizer is split and no chain ends
# differently.
set centre [$pin_stage1 getLocation]
set neighbour NULL
for {set chain 0} {$chain < [llength $chains_before] - 1} {incr chain} {
  foreach name [lrange [lindex $chains_before $chain] 0 end-1] {
    if {[string match *stage1* $name]} {
      continue
    }
    set flop [find_inst $name]
    if {$neighbour eq "NULL" || [distance [$flop getLocation] $centre] < [distance [$neighbour getLocation] $centre]} {
      set neighbour $flop
      set chosen $chain
    }
  }
}
set core_chain [lindex $chains_before $chosen]
set leaf [pin_net $neighbour CLK]
set scan_enable [pin_net $neighbour SE]
if {![string match clknet_leaf_*_clk [$leaf getName]]} {
  error "[$neighbour getName] is clocked by [$leaf getName], not a clk leaf"
}
set index [lsearch -exact $core_chain [$neighbour getName]]
set next_name [lindex $core_chain [expr {$index + 1}]]
set next_flop [find_inst $next_name]
set hop [pin_net $next_flop SI]
puts "ECO1 clock leaf [$leaf getName], scan enable [$scan_enable getName], chain $chosen, hop from [$neighbour getName] to $next_name"

set new_flops [list $pin_stage1 $pin_stage2 $count0_flop $count1_flop $count2_flop $held_flop]
foreach cell $new_flops {
  [$cell findITerm CLK] connect $leaf
  [$cell findITerm SE] connect $scan_enable
}
[$next_flop findITerm SI] disconnect
set scan_net $hop
foreach cell $new_flops {
  [$cell findITerm SI] connect $scan_net
  set scan_net [pin_net $cell QN]
}
[$next_flop findITerm SI] connect $scan_net

global_connect
check_placement -verbose

# ROUTING
# Every net whose pins changed loses its wires and is routed again.
proc touched_nets {} {
  set pins_now [net_pins]
  set touched {}
  dict for {name terms} $pins_now {
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne $terms} {
      lappend touched $name
    }
  }
  return $touched
}

proc route_touched {nets} {
  foreach name $nets {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco1_drc.rpt -droute_end_iter 64 -verbose 1
}

set rerouted [touched_nets]
route_touched $rerouted

# TIMING OF THE NEW PATHS
# Endpoints that the patch added or rewired. A hold miss among them gets a
# delay cell ahead of its pin, and those nets are routed again.
set new_endpoints {}
foreach cell $new_flops {
  lappend new_endpoints "[$cell getName]/D" "[$cell getName]/SI"
}
lappend new_endpoints "[$next_flop getName]/SI" "[$idle_flop getName]/D" "[$enable_flop getName]/D"
load_parasitics $::env(OBJECTS_DIR)/eco1_routed.spef
report_pins routed $new_endpoints

set delay_cells 0
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  foreach entry [pin_slacks $new_endpoints] {
    lassign $entry name setup hold
    if {$hold < $hold_aim} {
      lappend short $name
    }
  }
  if {[llength $short] == 0} {
    break
  }
  global_route -start_incremental
  foreach name $short {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set load [[find_inst $inst_name] findITerm $pin_name]
    set net [$load getNet]
    incr delay_cells
    set delay_cell [add_cell HB1xp67_ASAP7_75t_L "eco1_hold_$delay_cells" [[$load getInst] getLocation]]
    set delayed [add_net "eco1_hold_net_$delay_cells"]
    $load disconnect
    [$delay_cell findITerm A] connect $net
    [$delay_cell findITerm Y] connect $delayed
    $load connect $delayed
    puts "ECO1 round $round: delay cell [$delay_cell getName] ahead of $name"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco1_hold_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  set nets [touched_nets]
  set again {}
  foreach name $nets {
    if {$name ni $rerouted} {
      lappend rerouted $name
      lappend again $name
    }
  }
  # Nets already rerouted whose pins changed again in this round.
  foreach name $nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[string match eco1_hold_* [[$iterm getInst] getName]] && $name ni $again} {
        lappend again $name
      }
    }
  }
  route_touched $again
  load_parasitics $::env(OBJECTS_DIR)/eco1_routed_$round.spef
  report_pins "round $round" $new_endpoints
}

set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco1_antennas.log]
set unrouted {}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
puts "ECO1 route violations $violations, antenna violations $antennas, nets without wires [llength $unrouted]"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHANGES
# The router may also change the wires of nets beside the patch, which are
# listed with the nets whose wires the patch took out.
set shapes_after [wire_shapes]
set rerouted [lsort -unique $rerouted]
set neighbours {}
dict for {name entries} $shapes_after {
  if {$name ni $rerouted && (![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $entries)} {
    lappend neighbours $name
  }
}

# Cells that the patch did not add keep master, place and orientation.
set places_after [cell_places]
set added_names [lmap cell $added {$cell getName}]
set removed_names [lmap entry $removed {lindex $entry 0}]
set moved {}
set resized {}
set lost {}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    if {$name ni $removed_names} {
      lappend lost $name
    }
    continue
  }
  set after [dict get $places_after $name]
  if {[lindex $after 0] ne [lindex $place 0]} {
    lappend resized [list $name [lindex $place 0] [lindex $after 0]]
  }
  if {[lrange $after 1 end] ne [lrange $place 1 end]} {
    lappend moved [list $name {*}[lrange $place 1 end] {*}[lrange $after 1 end]]
  }
}
set fill_after [fill_places]
set fill_removed [lmap name [dict keys $fill_before] {
  if {[dict exists $fill_after $name] && [dict get $fill_after $name] eq [dict get $fill_before $name]} continue
  list $name {*}[dict get $fill_before $name]
}]
set fill_added [lmap name [dict keys $fill_after] {
  if {[dict exists $fill_before $name] && [dict get $fill_after $name] eq [dict get $fill_before $name]} continue
  list $name {*}[dict get $fill_after $name]
}]

set chains_after [all_chains]
set expected [lreplace $chains_before $chosen $chosen \
  [lreplace $core_chain $index $index [$neighbour getName] {*}$flop_names]]
set chain_faults {}
if {[llength $chains_after] != [llength $chains_before]} {
  lappend chain_faults "[llength $chains_after] chains after, [llength $chains_before] before"
} else {
  for {set chain 0} {$chain < [llength $chains_before]} {incr chain} {
    if {[lindex $chains_after $chain] ne [lindex $expected $chain]} {
      lappend chain_faults "chain $chain is not the old one with the new flops after [$neighbour getName] in chain $chosen"
    }
  }
}
puts "ECO1 scan chains after: [llength $chains_after], [llength [concat {*}$chains_after]] flops"

set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}
set report [open $change_file w]
puts $report "# cells added: [llength $added]"
foreach cell $added {
  lassign [$cell getLocation] x y
  puts $report "added [$cell getName] [[$cell getMaster] getName] [microns $x] [microns $y]"
}
puts $report "# cells removed: [llength $removed]"
foreach entry $removed {
  puts $report "removed [join $entry]"
}
puts $report "# cells rewired: [llength $rewired]"
foreach entry $rewired {
  lassign $entry name pin old_net new_net
  puts $report "rewired $name $pin $old_net to $new_net"
}
puts $report "# cells resized: [llength $resized]"
foreach entry $resized {
  puts $report "resized [join $entry]"
}
puts $report "# cells moved: [llength $moved]"
foreach entry $moved {
  lassign $entry name x y orient new_x new_y new_orient
  puts $report "moved $name [microns $x] [microns $y] $orient to [microns $new_x] [microns $new_y] $new_orient"
}
puts $report "# nets rerouted: [expr {[llength $rerouted] + [llength $neighbours]}]"
foreach name $rerouted {
  puts $report "rerouted $name"
}
foreach name [lsort $neighbours] {
  puts $report "rerouted $name (beside the patch)"
}
puts $report "# fill cells removed: [llength $fill_removed]"
foreach entry $fill_removed {
  lassign $entry name master x y
  puts $report "fill_removed $name $master [microns $x] [microns $y]"
}
puts $report "# fill cells added: [llength $fill_added]"
foreach entry $fill_added {
  lassign $entry name master x y
  puts $report "fill_added $name $master [microns $x] [microns $y]"
}
close $report

# TIMING AFTER
load_parasitics $::env(OBJECTS_DIR)/eco1_after.spef
set misses [judge after]
report_pins after $new_endpoints
report_pins after [concat $enable_pins [list [$enable_rest_gate getName]/Y]]
report_checks -path_delay max -through [get_pins u_regs._1939_/Y] -scenes slow -format end -digits 2
set new_misses {}
foreach entry [pin_slacks $new_endpoints] {
  lassign $entry name setup hold
  if {$hold < $hold_margin || $setup < $setup_margin} {
    lappend new_misses $name
  }
}
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 2
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 2

puts "ECO1 cells added: [llength $added], removed: [llength $removed], rewired: [llength $rewired], resized: [llength $resized], moved: [llength $moved], nets rerouted: [llength $rerouted] and [llength $neighbours] beside the patch, delay cells: $delay_cells"
puts "ECO1 changes listed in $change_file"
puts "ECO1 run time [expr {[clock seconds] - $started}] s"

set faults {}
if {[llength $moved] + [llength $resized] + [llength $lost] > 0} {
  lappend faults "cells of the layout moved, resized or lost: [llength $moved] [llength $resized] [llength $lost]"
}
if {[llength $misses] > 0} {
  lappend faults "misses over the layout: $misses"
}
if {[llength $new_misses] > 0} {
  lappend faults "misses on the new paths: $new_misses"
}
if {$violations + $antennas + [llength $unrouted] > 0} {
  lappend faults "routing: $violations violations, $antennas antenna violations, unrouted $unrouted"
}
lappend faults {*}$chain_faults
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "ECO1 FAILED: $fault"
  }
  exit 1
}
write_db $block_output
puts "ECO1 wrote $block_output"
