set block [ord::get_db_block]
set ::arrival_bin 3.0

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
if {$chain_count != 17} {
  error "found $chain_count scan chains, not 17"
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

# LEAVES AND THEIR ARRIVALS
# A synchronizer's first stage is kept just ahead of its own second stage, so that no chain ends on it.
proc leaf_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin: $text"
  }
  return $late
}

source [file join [file dirname [info script]] scan_procs.tcl]

proc hop_length {from to} {
  lassign [location $from] x0 y0
  lassign [location $to] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

set ::arrivals [dict create]
set stitched_length 0.0
foreach flops $chains {
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set stitched_length [expr {$stitched_length + [hop_length [lindex $flops [expr {$index - 1}]] [lindex $flops $index]]}]
  }
}

proc group_units {flops} {
  set names {}
  foreach flop $flops {
    dict set names [$flop getName] $flop
  }
  set leaves [dict create]
  foreach flop $flops {
    set name [$flop getName]
    if {[string match *stage2* $name] && [dict exists $names [string map {stage2 stage1} $name]]} {
      continue
    }
    set members [list $flop]
    if {[string match *stage1* $name]} {
      set partner [string map {stage1 stage2} $name]
      if {![dict exists $names $partner]} {
        error "synchronizer stage $name has no second stage $partner in its chain"
      }
      lappend members [dict get $names $partner]
    }
    set leaf [[$flop findITerm CLK] getNet]
    set leaf_name [$leaf getName]
    if {![dict exists $::arrivals $leaf_name]} {
      dict set ::arrivals $leaf_name [leaf_arrival "$name/CLK"]
    }
    dict lappend leaves $leaf_name $members
  }
  return $leaves
}

# ORDER
# Leaves are taken from the latest to the earliest, in bins of arrival_bin ps, so that a hop between leaves
# never launches from an earlier leaf into a later one by more than a bin. Inside a bin, and inside a leaf,
# the next leaf or flop is the nearest one, to keep the hops short.
proc nearest_first {items position} {
  set order {}
  while {[llength $items] > 0} {
    set best -1
    set best_distance 0
    set index 0
    foreach item $items {
      lassign [lindex $item 0] x y
      set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 1]
    set position [lindex $item 0]
  }
  return [list $order $position]
}


proc chain_order {leaves start} {
  set latest [tcl::mathfunc::max {*}[lmap leaf [dict keys $leaves] {dict get $::arrivals $leaf}]]
  set bins [dict create]
  dict for {leaf units} $leaves {
    set x 0.0
    set y 0.0
    foreach unit $units {
      lassign [location [lindex $unit 0]] ux uy
      set x [expr {$x + $ux}]
      set y [expr {$y + $uy}]
    }
    set centre [list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]]
    set bin [expr {int(floor(($latest - [dict get $::arrivals $leaf]) / $::arrival_bin))}]
    dict lappend bins $bin [list $centre $leaf]
  }
  set position $start
  set units_order {}
  foreach bin [lsort -integer [dict keys $bins]] {
    lassign [nearest_first [dict get $bins $bin] $position] leaf_order position
    foreach leaf $leaf_order {
      set items [lmap unit [dict get $leaves $leaf] {list [location [lindex $unit 0]] $unit}]
      lassign [nearest_first $items $position] unit_order position
      lappend units_order {*}$unit_order
    }
  }

  # The last flop of a chain must not drive a port of its own, because the scan output would then load a
  # timed port path across the die.
  for {set last [expr {[llength $units_order] - 1}]} {$last >= 0} {incr last -1} {
    if {![drives_port [lindex $units_order $last end]]} {
      break
    }
  }
  if {$last < 0} {
    error "every flop of a chain drives a port"
  }
  set units_order [concat [lreplace $units_order $last $last] [lrange $units_order $last $last]]
  set order {}
  foreach unit $units_order {
    lappend order {*}$unit
  }
  return $order
}

# CHAIN MEMBERS
# The core chains are cut again from whole leaves, in order of their x, so that a chain holds few leaves and
# crosses between them rarely. The register chain keeps its flops.
set core_flops {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_flops {*}[lindex $chains $chain]
}
set core_leaves [group_units $core_flops]
set leaf_places {}
dict for {leaf units} $core_leaves {
  set x 0.0
  foreach unit $units {
    set x [expr {$x + [lindex [location [lindex $unit 0]] 0]}]
  }
  lappend leaf_places [list [expr {$x / [llength $units]}] $leaf]
}
set total [llength $core_flops]
set members {}
set chain 0
set count 0
set current [dict create]
foreach place [lsort -real -index 0 $leaf_places] {
  set leaf [lindex $place 1]
  set size 0
  foreach unit [dict get $core_leaves $leaf] {
    incr size [llength $unit]
  }
  if {$chain < 15 && $count + $size / 2 > ($chain + 1) * $total / 16} {
    lappend members $current
    set current [dict create]
    incr chain
  }
  dict set current $leaf [dict get $core_leaves $leaf]
  incr count $size
}
lappend members $current
lappend members [group_units [lindex $chains 16]]

# STITCHING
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
set adverse 0
set worst_adverse 0.0
for {set chain 0} {$chain < 17} {incr chain} {
  set scan_in [$block findInst "scan_in_buffer_$chain"]
  set scan_out [$block findInst "scan_out_buffer_$chain"]
  set order [chain_order [lindex $members $chain] [location $scan_in]]
  if {[llength $order] == 0 || [llength $order] > 1000} {
    error "scan chain $chain would hold [llength $order] flops"
  }
  set previous [[$scan_in findITerm Y] getNet]
  set previous_flop NULL
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    if {$previous_flop ne "NULL"} {
      set restitched_length [expr {$restitched_length + [hop_length $previous_flop $flop]}]
      set launch [dict get $::arrivals [[[$previous_flop findITerm CLK] getNet] getName]]
      set capture [dict get $::arrivals [[[$flop findITerm CLK] getNet] getName]]
      if {$capture > $launch + 0.5} {
        incr adverse
        set worst_adverse [expr {max($worst_adverse, $capture - $launch)}]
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
  puts [format "Scan chain %d: %d flops, %d leaves, %s to %s" $chain [llength $order] \
    [dict size [lindex $members $chain]] [[lindex $order 0] getName] [[lindex $order end] getName]]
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
puts [format "Scan hops: %.0f um stitched by place, %.0f um by leaf, %d hops into a later leaf (worst %.1f ps), %d cells removed" \
  $stitched_length $restitched_length $adverse $worst_adverse $removed]
