set block [ord::get_db_block]
set core_chains 16
set chain_limit 1000

source [file join [file dirname [info script]] scan_procs.tcl]

# Follows a net forward through buffers, delay cells and inverters to the scan inputs that it feeds. Repair
# after placement puts any of them on a hop.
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

# CHAINS AS STITCHED AFTER PLACEMENT
set chain_count 0
set chains {}
while {[set scan_in [$block findInst "scan_in_buffer_$chain_count"]] ne "NULL"} {
  set flops {}
  set loads [scan_loads [[$scan_in findITerm Y] getNet]]
  while {[llength $loads] == 1} {
    set flop [[lindex $loads 0] getInst]
    lappend flops $flop
    if {[llength $flops] > 2000} {
      error "scan chain $chain_count does not end"
    }
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  if {[llength $loads] > 1} {
    error "scan chain $chain_count forks after [llength $flops] flops"
  }
  lappend chains $flops
  incr chain_count
}
if {$chain_count != $core_chains + 1} {
  error "found $chain_count scan chains, not [expr {$core_chains + 1}]"
}

# A flop that the reading misses would keep its old scan input and fork a new chain.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained [llength [concat {*}$chains]]
if {$chained != $scan_flops} {
  error "the chains hold $chained of $scan_flops scan flops"
}

# UNITS
# A synchronizer's first stage is kept just ahead of its own second stage, so that no chain ends on it.
set names [dict create]
foreach flop [concat {*}$chains] {
  dict set names [$flop getName] $flop
}
set ::unit_of [dict create]
dict for {name flop} $names {
  if {[string match *stage2* $name] && [dict exists $names [string map {stage2 stage1} $name]]} {
    continue
  }
  set members [list $flop]
  if {[string match *stage1* $name]} {
    set partner [string map {stage1 stage2} $name]
    if {![dict exists $names $partner]} {
      error "synchronizer stage $name has no second stage $partner"
    }
    lappend members [dict get $names $partner]
  }
  dict set ::unit_of $name $members
}

# Earliest arrival at the output of a unit's last flop, which is the fast corner's.
proc earliest_output {unit} {
  set pin [get_pins "[[lindex $unit end] getName]/QN"]
  expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

# CLOCK TREE
# Each clock net keeps the units whose first flop it clocks and the clock nets that its buffers, inverters
# and clock gates drive.
set ::net_units [dict create]
set ::net_children [dict create]
foreach port {clk reg_clk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set name [$net getName]
    dict set ::net_units $name {}
    dict set ::net_children $name {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        if {[dict exists $::unit_of [$inst getName]]} {
          dict lappend ::net_units $name [dict get $::unit_of [$inst getName]]
        }
        continue
      }
      if {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
      } else {
        continue
      }
      if {$output ne "NULL"} {
        dict lappend ::net_children $name [$output getName]
        lappend pending $output
      }
    }
  }
}

proc subtree_units {net} {
  set units [dict get $::net_units $net]
  foreach child [dict get $::net_children $net] {
    lappend units {*}[subtree_units $child]
  }
  return $units
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# ORDER
# A hop between two leaves needs hold time for the part of the tree that its launch and capture clocks do
# not share, because the derates apply to that part alone. At the fast corner a hop between two leaves of
# one buffer loses about 4 ps to it, and a hop between leaves that part three or more levels up loses 8 to
# 15 ps, so a chain in order of arrival still needs buffers on most hops between leaves. The chains follow
# the tree depth first instead, each subtree and each leaf in one piece. The subtrees of a net are taken
# latest first and the units of a leaf nearest first. Each leaf ends on its unit with the latest output,
# because the hop out of the leaf is the one that crosses the tree and the flops of a leaf differ by
# several ps in clock-to-output.
proc tree_order {net position} {
  set order {}
  set units [dict get $::net_units $net]
  if {[llength $units] > 0} {
    set last {}
    foreach unit $units {
      set output [earliest_output $unit]
      if {$last eq {} || $output > $latest_output} {
        set last $unit
        set latest_output $output
      }
    }
    set units [lsearch -all -inline -not -exact $units $last]
    while {[llength $units] > 0} {
      set best 0
      for {set index 1} {$index < [llength $units]} {incr index} {
        if {[distance [location [lindex $units $index 0]] $position] < \
            [distance [location [lindex $units $best 0]] $position]} {
          set best $index
        }
      }
      lappend order [lindex $units $best]
      set position [location [lindex $units $best 0]]
      set units [lreplace $units $best $best]
    }
    lappend order $last
    set position [location [lindex $last 0]]
  }

  set children {}
  foreach child [dict get $::net_children $net] {
    set units [subtree_units $child]
    if {[llength $units] > 0} {
      set sum 0.0
      foreach unit $units {
        set clock_pin [get_pins "[[lindex $unit 0] getName]/CLK"]
        set sum [expr {$sum + [get_property $clock_pin arrival_min_rise]}]
      }
      lappend children [list $child [expr {$sum / [llength $units]}]]
    }
  }
  foreach child [lsort -real -decreasing -index 1 $children] {
    lassign [tree_order [lindex $child 0] $position] units position
    lappend order {*}$units
  }
  return [list $order $position]
}

# The last flop of a chain must not drive a port of its own, because the scan output would then load a
# timed port path across the die.
proc close_chain {units} {
  for {set last [expr {[llength $units] - 1}]} {$last >= 0} {incr last -1} {
    if {![drives_port [lindex $units $last end]]} {
      break
    }
  }
  if {$last < 0} {
    error "every flop of a chain drives a port"
  }
  set units [concat [lreplace $units $last $last] [lrange $units $last $last]]
  set order {}
  foreach unit $units {
    lappend order {*}$unit
  }
  return $order
}

# CHAIN MEMBERS
# The clk order is cut into chains of equal count, and the reg_clk order is the last chain.
set start [location [$block findInst scan_in_buffer_0]]
set core_units [lindex [tree_order [[[$block findBTerm clk] getNet] getName] $start] 0]
set register_units [lindex [tree_order [[[$block findBTerm reg_clk] getNet] getName] $start] 0]
set core_count 0
foreach unit $core_units {
  incr core_count [llength $unit]
}
if {$core_count + [llength [concat {*}$register_units]] != $scan_flops} {
  error "the clock trees reach [expr {$core_count + [llength [concat {*}$register_units]]}] of $scan_flops scan flops"
}
set orders {}
set current {}
set count 0
foreach unit $core_units {
  if {[llength $orders] < $core_chains - 1 && $count >= ([llength $orders] + 1) * $core_count / $core_chains} {
    lappend orders [close_chain $current]
    set current {}
  }
  lappend current $unit
  incr count [llength $unit]
}
lappend orders [close_chain $current]
lappend orders [close_chain $register_units]

# STITCHING
proc hop_length {from to} {
  distance [location $from] [location $to]
}

set stitched_length 0.0
foreach flops $chains {
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set stitched_length [expr {$stitched_length + [hop_length [lindex $flops [expr {$index - 1}]] [lindex $flops $index]]}]
  }
}

set old_nets {}
foreach flops $chains {
  foreach flop $flops {
    set scan_pin [$flop findITerm SI]
    lappend old_nets [[$scan_pin getNet] getName]
    $scan_pin disconnect
  }
}
set ground [$block findNet VSS]
set restitched_length 0.0
set leaf_hops 0
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set order [lindex $orders $chain]
  set scan_in [$block findInst "scan_in_buffer_$chain"]
  set scan_out [$block findInst "scan_out_buffer_$chain"]
  if {[llength $order] == 0 || [llength $order] > $chain_limit} {
    error "scan chain $chain would hold [llength $order] flops"
  }
  set previous [[$scan_in findITerm Y] getNet]
  set previous_flop NULL
  set leaves [dict create]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set leaf [[$flop findITerm CLK] getNet]
    dict set leaves [$leaf getName] 1
    if {$previous_flop ne "NULL"} {
      set restitched_length [expr {$restitched_length + [hop_length $previous_flop $flop]}]
      if {[[$previous_flop findITerm CLK] getNet] ne $leaf} {
        incr leaf_hops
      }
    }
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
      $output connect $previous
    }
    set previous_flop $flop
  }
  set output_pin [$scan_out findITerm A]
  lappend old_nets [[$output_pin getNet] getName]
  $output_pin disconnect
  $output_pin connect $previous
  puts [format "Scan chain %d: %d flops, %d leaves, %s to %s" $chain [llength $order] [dict size $leaves] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# LEFT OVER
# Cells that fed only scan inputs, and nets made only for the old hops, now drive nothing.
set removed 0
while {[llength $old_nets] > 0} {
  set old_nets [lassign $old_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq $ground} {
    continue
  }
  set loads [expr {[llength [$net getBTerms]] + [llength [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }]]}]
  if {$loads > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend old_nets [$input getName]
    incr removed
  } elseif {[string match scan_chain_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
puts [format "Scan hops: %.0f um stitched by place, %.0f um along the clock tree, %d hops between leaves, %d cells removed" \
  $stitched_length $restitched_length $leaf_hops $removed]
