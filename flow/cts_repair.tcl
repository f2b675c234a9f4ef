set block [ord::get_db_block]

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
# Each SRAM clock pin gets a buffer of its own next to the pin, fed from the
# branch of the nearest ungated leaf. The buffer hangs from the level of that
# branch whose arrival at the slow corner comes closest to macro_advance ahead
# of the registers' mean. An early macro clock meets the SRAMs' 50 ps of hold
# with fewer buffers and gives the paths out of the SRAMs more time, at the
# cost of setup into them, which has more to spare.
set macro_advance 30.0
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk slow] - $macro_advance}]

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at $pin: $text"
  }
  expr {($early + $late) / 2}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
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
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend branches $net
  }

  set buffer [odb::dbInst_create $block $macro_buffer "macro_clock_buffer_[llength [$block getInsts]]"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "[$buffer getName]_out"]
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  set choice {}
  foreach branch $branches {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $branch
    estimate_parasitics -placement
    set arrival [clock_arrival "$inst_name/$pin_name" slow]
    if {$choice eq {} || abs($arrival - $target) < abs([lindex $choice 1] - $target)} {
      set choice [list $branch $arrival]
    }
    if {$arrival < $target} {
      break
    }
  }
  if {$choice eq {}} {
    error "no branch of the clk tree above [$net getName] for $inst_name/$pin_name"
  }
  lassign $choice branch arrival
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $branch
  puts [format "Macro clock %s/%s from %s, %.1f ps at the slow corner, aim %.1f ps" \
    $inst_name $pin_name [$branch getName] $arrival $target]
}

# TIMING WITH THE TREE
# The constraints are read again with the whole tree in place, so that the
# port budgets count from the registers' mean clock arrival.
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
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
