set style $::env(STYLE)
set views $::env(VIEWS_DIR)
set work $::env(WORK_DIR)
if {$style ni {abstract flat}} {
  error "STYLE must be abstract or flat, not $style"
}
file mkdir $work

source [file join [file dirname [info script]] .. flow views_corner.tcl]
source [file join [file dirname [info script]] read_layout.tcl]

# PORT BUDGETS
# The specification's budgets in ps, counted from the mean register arrival of
# the port's clock: input delay and output delay (late), 0 early. The resets
# are asynchronous and the scan enable is held at 0 as in the functional mode.
set budgets {
  frag_*       {clk 380 380}
  out_*        {clk 470 470}
  reg_*        {reg_clk 2200 2200}
  rst_n        {clk 0 0}
  scan_*\[16\] {reg_clk 2500 2500}
  scan_*       {clk 471.5 471.5}
}
set clock_ports {clk reg_clk}
set held_ports {scan_en}

# BLOCK PORTS
set netlist [open [file join $views castro_cce.v] r]
set ports {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line - direction - high low name]} {
    if {$high eq ""} {
      lappend ports [list $name $direction {}]
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports [list $name $direction $bit]
      }
    }
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $netlist
if {[llength $ports] < 100} {
  error "found only [llength $ports] port bits in the block's netlist"
}

proc budget_of {name} {
  foreach {pattern budget} $::budgets {
    if {[string match $pattern $name]} {
      return $budget
    }
  }
  error "no budget for port $name"
}

# TOP
# Every port bit of the block gets a flop of the top on its clock, and the
# clock ports drive the block and these flops alike. The input flops load
# from a port of their own, so that they drive the block's pin alone.
set flop DFFHQNx1_ASAP7_75t_L
set top [open [file join $work views_top.v] w]
puts $top "module views_top ([join [concat $clock_ports $held_ports launch_data] {, }]);"
foreach name [concat $clock_ports $held_ports launch_data] {
  puts $top "  input $name;"
}
set connections {}
set declared {}
foreach port $ports {
  lassign $port name direction bit
  if {$name in [concat $clock_ports $held_ports] || $name in $declared} {
    continue
  }
  lappend declared $name
  set widths [lmap other $ports { expr {[lindex $other 0] eq $name && [lindex $other 2] ne "" ? [lindex $other 2] : -1} }]
  set high [tcl::mathfunc::max {*}$widths]
  puts $top [expr {$high >= 0 ? "  wire \[$high:0\] $name;" : "  wire $name;"}]
}
foreach name [lsort -unique [lmap port $ports { lindex $port 0 }]] {
  lappend connections ".$name\($name\)"
}
puts $top "  castro_cce u_block ([join $connections {, }]);"
set flops {}
foreach port $ports {
  lassign $port name direction bit
  if {$name in [concat $clock_ports $held_ports]} {
    continue
  }
  set signal [expr {$bit eq "" ? $name : "$name\[$bit\]"}]
  set instance [expr {$direction eq "input" ? "launch" : "capture"}]_[regsub -all {\W} $signal _]
  set clock [lindex [budget_of $signal] 0]
  if {$direction eq "input"} {
    puts $top "  $flop $instance (.CLK($clock), .D(launch_data), .QN($signal));"
  } else {
    puts $top "  $flop $instance (.CLK($clock), .D($signal), .QN());"
  }
  lappend flops [list $instance $signal $direction]
}
puts $top "endmodule"
close $top

# LAYOUT AND NETLISTS
# The abstract run links the top on the LEF views, so that a pin missing from
# the block's LEF or Liberty stops it. The flat run keeps the hierarchy, so
# that the block's parasitics are read under its instance, port nets included.
if {$style eq "abstract"} {
  read_layout -macros [list [file join $views castro_cce.lef]]
  read_liberty [file join $views castro_cce_$corner.lib]
} else {
  read_verilog [file join $views castro_cce.v]
}
read_verilog [file join $work views_top.v]
link_design views_top

# PARASITICS OF THE FLAT RUN
# The timer keeps the parasitics of a port net under the block's instance,
# where no driver finds them, so the port nets leave the block's parasitics
# as top nets. Each net's port node becomes the pin of its port flop, the
# block's pins take the instance's path, and couplings to other nets count
# as capacitance to ground, as the timer counts them anyway.
proc top_node {node net key names drivers} {
  if {$node eq $net} {
    return [lindex [dict get $drivers $net] 0]
  }
  if {![regexp {^(\*\d+):(\S+)$} $node - owner suffix]} {
    error "can't read the node $node of $net"
  }
  if {$owner eq $key} {
    return $net:$suffix
  }
  return u_block/[dict get $names $owner]:$suffix
}

proc write_port_parasitics {block_file top_file drivers} {
  set input [open $block_file r]
  set output [open $top_file w]
  set names {}
  set section header
  set net ""
  set key ""
  set pending ""
  set written 0
  while {[gets $input line] >= 0} {
    if {$section eq "header"} {
      if {[string match {\*NAME_MAP*} $line]} {
        set section names
      } elseif {[string match {\*DESIGN *} $line]} {
        puts $output {*DESIGN "views_top"}
      } else {
        puts $output $line
      }
      continue
    }
    if {$section eq "names"} {
      if {[regexp {^(\*\d+) (\S+)$} $line - index name]} {
        dict set names $index $name
        continue
      }
      if {![string match {\*PORTS*} $line] && ![string match {\*D_NET*} $line]} {
        continue
      }
      set section nets
    }
    if {[regexp {^\*D_NET (\S+) (\S+)} $line - index total]} {
      set key $index
      set net ""
      set pending $total
      continue
    }
    if {$pending ne ""} {
      if {[string match {\*CONN*} $line]} {
        continue
      }
      set pending_total $pending
      set pending ""
      if {![regexp {^\*P (\S+) } $line - port] || ![dict exists $drivers $port]} {
        continue
      }
      set net $port
      puts $output "\n*D_NET $net $pending_total\n*CONN"
      incr written
    }
    if {$net eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -glob -- $line {
      {\*END*} {
        puts $output $line
        set net ""
      }
      {\*CAP*} - {\*RES*} {
        set part [lindex $words 0]
        puts $output $line
      }
      {\*P *} {
        puts $output [lindex [dict get $drivers $net] 1]
      }
      {\*I *} {
        puts $output [join [lreplace $words 1 1 [top_node [lindex $words 1] $net $key $names $drivers]]]
      }
      default {
        if {[llength $words] == 3} {
          lassign $words index node value
          puts $output "$index [top_node $node $net $key $names $drivers] $value"
        } elseif {[llength $words] == 4 && $part eq "*CAP"} {
          lassign $words index node other value
          if {[string first "$key:" $node] != 0 && $node ne $net} {
            set node $other
          }
          puts $output "$index [top_node $node $net $key $names $drivers] $value"
        } elseif {[llength $words] == 4} {
          lassign $words index first second value
          puts $output "$index [top_node $first $net $key $names $drivers] [top_node $second $net $key $names $drivers] $value"
        } elseif {[llength $words] > 0} {
          error "can't read the line '$line' of $net"
        }
      }
    }
  }
  close $input
  close $output
  return $written
}

if {$style eq "flat"} {
  set block_parasitics [file join $views castro_cce.spef]
  read_spef -path u_block $block_parasitics
  set drivers {}
  foreach entry $flops {
    lassign $entry instance signal direction
    if {$direction eq "input"} {
      dict set drivers $signal [list $instance:QN "*I $instance:QN O"]
    } else {
      dict set drivers $signal [list $instance:D "*I $instance:D I"]
    }
  }
  foreach name [concat $clock_ports $held_ports] {
    dict set drivers $name [list $name "*P $name I"]
  }
  set port_parasitics [file join $work ports_$corner.spef]
  set written [write_port_parasitics $block_parasitics $port_parasitics $drivers]
  if {$written != [dict size $drivers]} {
    error "the block's parasitics hold $written of [dict size $drivers] port nets"
  }
  read_spef $port_parasitics
}

# CONSTRAINTS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
set_case_analysis 0 [get_ports scan_en]

# The reset pins are asynchronous, and the block's constraints give them no
# hold check.
set_false_path -hold -through [get_pins {u_block/rst_n u_block/reg_rst_n}]

# CLOCK TREE OF THE BLOCK
set_propagated_clock [get_clocks {clk reg_clk}]

# MEAN REGISTER ARRIVAL
# The flat run measures each clock's mean arrival at the block's flops, and
# the abstract run takes the flat run's figures, so that both place the port
# flops alike.
proc block_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match u_block/* $name]} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    lappend sinks [list $pin [string match fake* $master]]
  }
  return $sinks
}

set results [open $::env(RESULT_FILE) w]
set mean {}
if {$style eq "flat"} {
  foreach clock $clock_ports {
    set flop_late {}
    set flop_early {}
    set macro_late {}
    set macro_early {}
    foreach sink [block_sinks $clock] {
      lassign $sink pin is_macro
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no clock arrival at [get_full_name $pin]"
      }
      if {$is_macro} {
        lappend macro_late $late
        lappend macro_early $early
      } else {
        lappend flop_late $late
        lappend flop_early $early
      }
    }
    if {[llength $flop_late] == 0} {
      error "no flop of the block is clocked by $clock"
    }
    set average [expr {([tcl::mathop::+ {*}$flop_late] + [tcl::mathop::+ {*}$flop_early]) / (2.0 * [llength $flop_late])}]
    dict set mean $clock $average
    puts $results [format "mean %s %.2f" $clock $average]
    puts $results [format "tree %s flops %d early %.2f %.2f late %.2f %.2f" $clock [llength $flop_late] \
      [tcl::mathfunc::min {*}$flop_early] [tcl::mathfunc::max {*}$flop_early] \
      [tcl::mathfunc::min {*}$flop_late] [tcl::mathfunc::max {*}$flop_late]]
    if {[llength $macro_late]} {
      puts $results [format "tree %s macros %d early %.2f %.2f late %.2f %.2f" $clock [llength $macro_late] \
        [tcl::mathfunc::min {*}$macro_early] [tcl::mathfunc::max {*}$macro_early] \
        [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late]]
    }
  }
} else {
  set flat [open $::env(MEAN_FILE) r]
  while {[gets $flat line] >= 0} {
    if {[regexp {^mean (\S+) (\S+)$} $line - clock value]} {
      dict set mean $clock $value
    }
  }
  close $flat
  foreach clock $clock_ports {
    if {![dict exists $mean $clock]} {
      error "$::env(MEAN_FILE) gives no mean arrival of $clock"
    }
    puts $results [format "mean %s %.2f" $clock [dict get $mean $clock]]
  }
}

# PORT FLOPS
# The port flops of one clock, direction and budget share a clock on their
# own clock pins, so that an ideal latency places them. An input's flop is
# clocked at the mean arrival plus the budget when late and at the mean when
# early. An output's flop is clocked at the mean less the budget when early
# and at the mean when late. The flops' own clock-to-output and setup times
# come on top of the budgets.
set port_clocks {}
foreach entry $flops {
  lassign $entry instance signal direction
  lassign [budget_of $signal] clock input_budget output_budget
  set budget [expr {$direction eq "input" ? $input_budget : $output_budget}]
  dict lappend port_clocks [list $clock $direction $budget] [get_pins $instance/CLK]
}
set groups {clk {clk} reg_clk {reg_clk}}
set index 0
dict for {key pins} $port_clocks {
  lassign $key clock direction budget
  set name port_[incr index]
  create_clock -name $name -period [get_property [get_clocks $clock] period] $pins
  set arrival [dict get $mean $clock]
  if {$direction eq "input"} {
    set_clock_latency -max [expr {$arrival + $budget}] [get_clocks $name]
    set_clock_latency -min $arrival [get_clocks $name]
  } else {
    set_clock_latency -max $arrival [get_clocks $name]
    set_clock_latency -min [expr {$arrival - $budget}] [get_clocks $name]
  }
  dict lappend groups $clock $name
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The two clocks are asynchronous, and every path between them is bounded
# inside the block.
set_clock_groups -asynchronous -group [dict get $groups clk] -group [dict get $groups reg_clk]

# PORT SLACK
# An input of the model ends its checked paths, so the abstract run times
# inputs both up to the pin and through it.
proc worst_slack {side args} {
  set worst none
  foreach selection $args {
    foreach end [find_timing_paths {*}$selection -path_delay $side -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return [expr {$worst eq "none" ? "none" : [format %.2f $worst]}]
}

foreach entry $flops {
  lassign $entry instance signal direction
  set pin [get_pins u_block/$signal]
  if {$direction eq "output"} {
    set selections [list [list -through $pin -to [get_pins $instance/D]]]
  } else {
    set selections [list [list -from [get_pins $instance/CLK] -through $pin]]
    if {$style eq "abstract"} {
      lappend selections [list -from [get_pins $instance/CLK] -to $pin]
    }
  }
  puts $results "port $signal $direction [worst_slack max {*}$selections] [worst_slack min {*}$selections]"
}
# INSERTION
# The model gives the tree's earliest and latest arrival over the block's
# flops and macros without derates, so the flat run measures them so too.
if {$style eq "flat"} {
  foreach side {-early -late} {
    set_timing_derate $side -cell_delay 1.0
    set_timing_derate $side -net_delay 1.0
    set_timing_derate $side -cell_delay 1.0 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeram7_64x256}]
  }
  foreach clock $clock_ports {
    set early {}
    set late {}
    foreach sink [block_sinks $clock] {
      set pin [lindex $sink 0]
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    puts $results [format "insertion %s %.2f %.2f" $clock [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
}

close $results
puts "wrote $::env(RESULT_FILE)"
