source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]
read_layout -def $::env(GOOD_DEF)
set block [ord::get_db_block]
set db [ord::get_db]

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The flop at a position of a chain, counted from scan_in through buffers and inverters.
proc chain_flop {chain position} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  for {set count 0} {$count <= $position} {} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        set next [list flop $inst]
        break
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB[0-9]|INV)} $master]} {
        set next [list repeater $inst]
      }
    }
    if {$next eq "NULL"} {
      error "chain $chain ends before flop $position"
    }
    lassign $next kind inst
    if {$kind eq "flop"} {
      if {$count == $position} {
        return $inst
      }
      incr count
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [driven_net $inst]
    }
  }
}

proc tie_low {} {
  foreach inst [$::block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      set net [driven_net $inst]
      if {$net ne "NULL"} {
        return $net
      }
    }
  }
  error "no tie-low cell to take a constant from"
}

proc reconnect {iterm net} {
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
}

# Clock buffers from the clk port down, each as {instance sinks}, sinks counting flops and macros.
proc clock_buffers {} {
  set found {}
  set front [list [[$::block findBTerm clk] getNet]]
  while {[llength $front] > 0} {
    set front [lassign $front net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
        lappend front [driven_net $inst]
        lappend found $inst
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend front [driven_net $inst]
      }
    }
  }
  return $found
}

proc sinks_of {inst} {
  set count 0
  foreach iterm [[driven_net $inst] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $name in {CLK clk rclk wclk}} {
      incr count
    }
  }
  return $count
}

# The first hold buffer that drives a flop's D pin, and that flop.
proc hold_into_flop {} {
  foreach inst [$::block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    foreach iterm [[driven_net $inst] getITerms] {
      set load [$iterm getInst]
      if {[string match SDF* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        return [list $inst $load]
      }
    }
  }
  error "no hold buffer drives a flop's D pin"
}

# CASES
set case $::env(CASE)
switch $case {
  scan_cut {
    # A flop in the middle of chain 3 takes a constant instead of its neighbour.
    set flop [chain_flop 3 100]
    reconnect [$flop findITerm SI] [tie_low]
    puts "SI of [$flop getName] tied low"
  }
  scan_enable_low {
    set flop [chain_flop 5 200]
    reconnect [$flop findITerm SE] [tie_low]
    puts "SE of [$flop getName] tied low"
  }
  scan_clock_inverted {
    # One flop of chain 7 is clocked on the falling edge, which the trace does not look at.
    set flop [chain_flop 7 300]
    set clock [$flop findITerm CLK]
    set old_net [$clock getNet]
    set new_net [odb::dbNet_create $block own_checks_inverted_clock]
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] own_checks_clock_inverter]
    [$inverter findITerm A] connect $old_net
    [$inverter findITerm Y] connect $new_net
    reconnect $clock $new_net
    puts "CLK of [$flop getName] inverted"
  }
  reset_open {
    # The core reset never reaches its synchronizer, so the core leaves reset unknown.
    set flop [$block findInst {u_core_reset.stage1$_DFF_P_}]
    if {$flop eq "NULL"} {
      error "no core reset synchronizer"
    }
    reconnect [$flop findITerm D] NULL
    puts "D of [$flop getName] left open"
  }
  clock_leaf_weak {
    # The clock buffer with the most sinks becomes a hold buffer, which delays its sinks.
    set widest NULL
    set most 0
    foreach buffer [clock_buffers] {
      set sinks [sinks_of $buffer]
      if {$sinks > $most} {
        set widest $buffer
        set most $sinks
      }
    }
    if {$widest eq "NULL"} {
      error "no clock buffer drives a register"
    }
    $widest swapMaster [$db findMaster HB1xp67_ASAP7_75t_L]
    puts "[$widest getName] with $most sinks swapped to a hold buffer"
  }
  clock_tree_weak {
    set count 0
    foreach buffer [clock_buffers] {
      if {[string match BUF* [[$buffer getMaster] getName]]} {
        $buffer swapMaster [$db findMaster BUFx2_ASAP7_75t_L]
        incr count
      }
    }
    if {$count == 0} {
      error "no clock buffer found"
    }
    puts "$count clock buffers swapped to BUFx2"
  }
  hold_dangling {
    # One hold buffer loses its load, as a repair that was undone halfway would leave it.
    set buffer NULL
    foreach inst [$block getInsts] {
      if {[string match hold* [$inst getName]]} {
        set buffer $inst
        break
      }
    }
    if {$buffer eq "NULL"} {
      error "no hold buffer found"
    }
    set output [driven_net $buffer]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        reconnect $iterm NULL
      }
    }
    puts "loads of [$buffer getName] disconnected"
  }
  hold_constant {
    # A hold buffer in front of a flop's D pin takes a constant, so that nothing launches through it.
    lassign [hold_into_flop] buffer flop
    reconnect [$buffer findITerm A] [tie_low]
    puts "input of [$buffer getName] tied low"
  }
  hold_crossing {
    # The flop behind a hold buffer moves to the other clock port, so that its path crosses between clocks.
    lassign [hold_into_flop] buffer flop
    set net [[$flop findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
      set driver [[$net getFirstOutput] getInst]
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set net [[$driver findITerm $input] getNet]
    }
    set port [expr {[[lindex [$net getBTerms] 0] getName] eq "clk" ? "reg_clk" : "clk"}]
    reconnect [$flop findITerm CLK] [[$block findBTerm $port] getNet]
    puts "CLK of [$flop getName] moved to $port"
  }
  default {
    error "no case $case"
  }
}

write_def $::env(BAD_DEF)
