set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_procs.tcl]

# Follows a clock net back through buffers to its port. Nets behind a clock
# gate give an empty name.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# LEAF NETS OF THE REGISTER TREE
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver NULL
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver eq "NULL" || $flops == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  if {[clock_source $net] ne "clk"} {
    continue
  }
  lassign [$driver getLocation] x y
  lappend leaves [list $net $x $y]
}
if {[llength $leaves] == 0} {
  error "no leaf net of the clk tree was found"
}

# MACRO CLOCK PINS
# Each SRAM clock pin gets a buffer of its own next to the pin. The buffer
# hangs from the latest level of the nearest ungated leaf's branch that arrives
# at least macro_advance ahead of the earliest register that launches into the
# macro. Those registers sit behind clock gates and arrive up to 20 ps before
# the mean of all registers. The shortest of their paths (one inverter, about
# 60 ps at the fast corner) is shorter than the SRAMs' 50 ps of hold with 8 ps
# of uncertainty, the 10 ps repair margin and about 6 ps of derate, so the
# macro clock must lead by about 14 ps at the fast corner, which is 25 ps at
# the slow one. Setup into the SRAMs has more than 100 ps to spare at the slow
# corner, and the levels of a branch lie 20 to 40 ps apart.
set macro_advance 25.0
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at $pin: $text"
  }
  expr {($early + $late) / 2}
}

# The earliest clk arrival at the slow corner among the registers that launch into a macro's other inputs.
proc earliest_launch {inst_name} {
  set inputs {}
  foreach pin [get_pins $inst_name/*] {
    if {[get_property $pin direction] eq "input" && ![string match *clk [get_property $pin lib_pin_name]]} {
      lappend inputs $pin
    }
  }
  set earliest {}
  foreach cell [get_fanin -to $inputs -startpoints_only -flat -only_cells] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq "" || ![string match SDF* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [clock_arrival [get_full_name $clock_pin] slow]
    if {$earliest eq {} || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  if {$earliest eq {}} {
    error "no register launches into $inst_name"
  }
  return $earliest
}

# A branch feeds the macro buffers through one tap buffer beside the branch's
# driver. Hung on the branch directly, the buffers' long wires slowed the
# registers of that branch by up to 20 ps, and flop skew grew from 44 to 63 ps.
set ::clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::macro_taps [dict create]

proc branch_tap {branch} {
  if {[dict exists $::macro_taps [$branch getName]]} {
    return [dict get $::macro_taps [$branch getName]]
  }
  set block [ord::get_db_block]
  set tap [odb::dbInst_create $block $::clock_buffer "macro_clock_tap_[dict size $::macro_taps]"]
  $tap setLocation {*}[[net_driver $branch] getLocation]
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $branch
  set output [odb::dbNet_create $block "[$tap getName]_out"]
  $output setSigType CLOCK
  [$tap findITerm Y] connect $output
  dict set ::macro_taps [$branch getName] $tap
  return $tap
}

# Each gate moves to its macro's clock pin and gets a buffer there, because
# the pin's 25 fF is more than the gate can drive within the clock slew.
set launch_arrivals [dict create]
foreach pin $::macro_clock_pins {
  lassign $pin gate_name gate_pin inst_name pin_name
  if {![dict exists $launch_arrivals $inst_name]} {
    dict set launch_arrivals $inst_name [earliest_launch $inst_name]
  }
  set target [expr {[dict get $launch_arrivals $inst_name] - $macro_advance}]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set gate [$block findInst $gate_name]
  $gate setLocation $x $y
  set gated_net [$iterm getNet]
  $iterm disconnect
  set buffer [odb::dbInst_create $block $::clock_buffer "macro_clock_buffer_[llength [$block getInsts]]"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated_net
  set output [odb::dbNet_create $block "[$buffer getName]_out"]
  [$buffer findITerm Y] connect $output
  $iterm connect $output

  set best {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  set branches {}
  set net [lindex $best 0]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    # The port's own net has no driver to stand a tap beside.
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
    lappend branches $net
  }

  set input [$gate findITerm $gate_pin]
  set choice {}
  foreach branch $branches {
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [[[branch_tap $branch] findITerm Y] getNet]
    estimate_parasitics -placement
    set arrival [clock_arrival "$inst_name/$pin_name" slow]
    set choice [list $branch $arrival]
    if {$arrival <= $target} {
      break
    }
  }
  if {$choice eq {}} {
    error "no branch of the clk tree above [$net getName] for $inst_name/$pin_name"
  }
  lassign $choice branch arrival
  $input disconnect
  $input connect [[[branch_tap $branch] findITerm Y] getNet]
  puts [format "Macro clock %s/%s through %s from %s, %.1f ps at the slow corner, aim %.1f ps" \
    $inst_name $pin_name $gate_name [$branch getName] $arrival $target]
}

# Taps of the branches that were tried and not taken go again.
dict for {name tap} $::macro_taps {
  set output [[$tap findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $output
  }
}
estimate_parasitics -placement
foreach pin $::macro_clock_pins {
  lassign $pin gate_name gate_pin inst_name pin_name
  puts [format "Macro clock %s/%s at %.1f ps at the slow corner after the taps" \
    $inst_name $pin_name [clock_arrival "$inst_name/$pin_name" slow]]
}

# TIMING WITH THE TREE
# The constraints are read again with the whole tree in place, so that the
# port budgets count from the registers' mean clock arrival.
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN CHAINS BY CLOCK LEAF
# The chains stitched by place hop between leaves at random, and a hop from an
# early leaf into a late one needs hold buffers. They are stitched again now
# that the leaves are known, and the longer hops get their buffers for slew.
source $::env(SCAN_RESTITCH_TCL)
estimate_parasitics -placement
repair_design
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
