set out_dir [file normalize $::env(OUT_DIR)]
file mkdir $out_dir

# LAYOUT
source [file join [file dirname [info script]] read_layout.tcl]
read_layout -def $::env(DEF_FILE)
set block [ord::get_db_block]

# Cells that a trace passes through, and those of them that invert.
set repeater {^(BUF|HB[0-9]|INV|CKINV)}
set inverter {^(INV|CKINV)}

set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "problem: $text"
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Every flop scan input and scan_out port that the net reaches through buffers and inverters, each as
# {kind object inversions}.
proc reached {net} {
  set found {}
  set front [list [list $net 0]]
  set seen [dict create]
  while {[llength $front] > 0} {
    set front [lassign $front entry]
    lassign $entry net parity
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [master_of $iterm]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop [$iterm getInst] $parity]
      } elseif {[regexp $::repeater $master]} {
        set driven [output_of [$iterm getInst]]
        if {$driven ne "NULL"} {
          lappend front [list [$driven getNet] [expr {$parity ^ [regexp $::inverter $master]}]]
        }
      }
    }
  }
  return $found
}

# The port at the root of a clock pin, through buffers and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp $::repeater $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "$master [$inst getName]"
    }
  }
  return unknown
}

# REGISTERS
set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] $inst
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC_DFF)} $master]} {
    problem "register [$inst getName] ($master) has no scan input"
  }
}

# CHAINS
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {[llength $ports] == 0} {
  error "the design has no scan_in port"
}

set on_chain [dict create]
set lengths {}
set inversions {}
set listing [open [file join $out_dir chains.txt] w]
foreach port $ports {
  regexp {\[([0-9]+)\]} $port - index
  if {$port ne "scan_in\[[llength $lengths]\]"} {
    error "scan inputs are not numbered from 0: $ports"
  }
  set net [[$block findBTerm $port] getNet]
  set parity 0
  set flops {}
  set clocks {}
  set end ""
  while {$end eq ""} {
    set found [reached $net]
    if {[llength $found] != 1} {
      set names [lmap item $found {[lindex $item 1] getName}]
      problem "chain $index: after [llength $flops] flops the trace reaches [llength $found] scan inputs or outputs ($names)"
      break
    }
    lassign [lindex $found 0] kind object step
    set parity [expr {$parity ^ $step}]
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      problem "chain $index reaches $name, which is already on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $index
    lappend flops $name
    dict set clocks [clock_root [$object findITerm CLK]] 1
    # The flop stores its scan input and drives QN, which inverts.
    set parity [expr {$parity ^ 1}]
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$index\]"} {
    problem "chain $index ends on $end"
  }
  if {[dict size $clocks] != 1} {
    problem "chain $index is clocked from [dict keys $clocks]"
  }
  puts "chain $index: [llength $flops] flops on [join [dict keys $clocks] {, }], ends on $end, inverts $parity"
  puts $listing "chain $index [llength $flops] [join [dict keys $clocks] ,] $end $parity"
  foreach name $flops {
    puts $listing "  $name"
  }
  lappend lengths [llength $flops]
  lappend inversions $parity
}
close $listing

set missing [lmap name [dict keys $scan_flops] {
  expr {[dict exists $on_chain $name] ? [continue] : $name}
}]
if {[llength $missing] > 0} {
  problem "[llength $missing] scan flops are on no chain, such as [lrange $missing 0 4]"
}

# SCAN ENABLE
# Every scan flop and clock gate must see scan_en itself, through buffers and pairs of inverters.
set enabled [dict create]
set front [list [list [[$block findBTerm scan_en] getNet] 0]]
set seen [dict create]
while {[llength $front] > 0} {
  set front [lassign $front entry]
  lassign $entry net parity
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [master_of $iterm]
    if {[regexp $repeater $master]} {
      lappend front [list [[output_of [$iterm getInst]] getNet] [expr {$parity ^ [regexp $inverter $master]}]]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      dict lappend enabled [[$iterm getInst] getName] $parity
    }
  }
}
set unenabled 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match ICG* $master]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $enabled $name] || [dict get $enabled $name] ne "0"} {
    if {[incr unenabled] <= 5} {
      problem "$name ($master) has SE from elsewhere than scan_en"
    }
  }
}
if {$unenabled > 5} {
  problem "[expr {$unenabled - 5}] more cells have SE from elsewhere than scan_en"
}

# BENCH PARAMETERS
set channel [open [file join $out_dir chains.svh] w]
puts $channel "// Written by scripts/scan_shift_sim.tcl from $::env(DEF_FILE)"
puts $channel "localparam int CHAINS = [llength $lengths];"
puts $channel "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $inversions {, }]};"
close $channel

set total [tcl::mathop::+ {*}$lengths]
puts "[llength $lengths] chains hold $total of [dict size $scan_flops] scan flops"
if {[llength $problems] > 0} {
  puts "SCAN TRACE FAIL: [llength $problems] problems"
  exit 1
}
puts "SCAN TRACE PASS"
