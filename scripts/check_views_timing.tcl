set style $::env(STYLE)
set views $::env(VIEWS_DIR)
set work $::env(WORK_DIR)
if {$style ni {abstract flat}} {
  error "STYLE must be abstract or flat, not $style"
}
file mkdir $work

source [file join [file dirname [info script]] .. flow views_corner.tcl]
source [file join [file dirname [info script]] read_layout.tcl]

# CONSTRAINTS OF THE MODE
# The mode's constraints are read in an interpreter of their own that knows
# only the commands below, so that a command the check does not take stops it.
# The drive, the load and the bounds on the resets and between the clocks are
# left out, because the top's flops stand at the ports and the clocks are
# asynchronous here.
proc parse_options {command arguments valued flags} {
  set options {}
  set positional {}
  while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    if {$word in $valued} {
      if {![llength $arguments]} {
        error "$command: $word without a value"
      }
      set arguments [lassign $arguments value]
      dict set options $word $value
    } elseif {$word in $flags} {
      dict set options $word 1
    } elseif {[string match {-[a-z]*} $word]} {
      error "$command: the views check does not take $word"
    } else {
      lappend positional $word
    }
  }
  return [list $options $positional]
}

set periods {}
set clock_port {}
set uncertainty {}
set derates {}
set held {}
set delays {}
set hold_free {}

proc sdc_create_clock {args} {
  lassign [parse_options create_clock $args {-name -period} {}] options objects
  if {![dict exists $options -name] || ![dict exists $options -period] || [llength [concat {*}$objects]] != 1} {
    error "create_clock needs -name, -period and one port: $args"
  }
  dict set ::periods [dict get $options -name] [dict get $options -period]
  dict set ::clock_port [dict get $options -name] [concat {*}$objects]
}

proc sdc_set_clock_uncertainty {args} {
  lassign [parse_options set_clock_uncertainty $args {} {-setup -hold}] options positional
  lassign $positional value objects
  if {[llength $positional] != 2 || [lsort $objects] ne [lsort [dict keys $::periods]]} {
    error "set_clock_uncertainty is taken on all clocks only: $args"
  }
  foreach side {-setup -hold} {
    if {[dict exists $options $side]} {
      dict set ::uncertainty $side $value
    }
  }
}

proc sdc_set_timing_derate {args} {
  lassign [parse_options set_timing_derate $args {} {-early -late -cell_delay -net_delay}] options positional
  lassign $positional value cells
  lappend ::derates [list [dict keys $options] $value $cells]
}

proc sdc_set_case_analysis {value ports} {
  foreach port [concat {*}$ports] {
    dict set ::held $port $value
  }
}

proc sdc_port_delay {command args} {
  lassign [parse_options $command $args {-clock} {-max -min}] options positional
  lassign $positional value ports
  if {![dict exists $options -clock] || [llength $positional] != 2} {
    error "$command needs -clock, a value and ports: $args"
  }
  foreach bound {-max -min} {
    if {[dict exists $options $bound]} {
      lappend ::delays [list $command [dict get $options -clock] $bound $value [concat {*}$ports]]
    }
  }
}

proc sdc_set_false_path {args} {
  lassign [parse_options set_false_path $args {-from -to -through} {-setup -hold}] options positional
  if {![dict exists $options -hold] || ![dict exists $options -from] || [llength $positional]} {
    error "set_false_path is taken for hold alone and with -from: $args"
  }
  set from [concat {*}[dict get $options -from]]
  set clocks 0
  foreach name $from {
    incr clocks [dict exists $::periods $name]
  }
  if {$clocks == 0 && [dict size $options] == 2} {
    lappend ::hold_free {*}$from
  } elseif {$clocks != [llength $from]} {
    error "set_false_path is taken from ports alone or between clocks: $args"
  }
}

proc read_constraints {file_name} {
  set reader [interp create -safe]
  foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_false_path} {
    interp alias $reader $command {} sdc_$command
  }
  foreach command {set_input_delay set_output_delay} {
    interp alias $reader $command {} sdc_port_delay $command
  }
  foreach command {set_driving_cell set_load set_max_delay} {
    interp alias $reader $command {} concat
  }
  foreach command {get_ports get_clocks get_lib_cells} {
    interp alias $reader $command {} concat
  }
  interp alias $reader all_clocks {} apply {{} { dict keys $::periods }}
  interp alias $reader all_inputs {} concat all_inputs
  interp alias $reader all_outputs {} concat all_outputs
  interp alias $reader at_mean_arrival {} apply {{clock} { list -clock $clock }}
  # The sign-off helper gives at_mean_arrival, which stands in above.
  interp alias $reader source {} apply {{name} {
    if {[file tail $name] ne "sdc.tcl"} {
      error "the constraints source $name"
    }
  }}
  set input [open $file_name r]
  set text [read $input]
  close $input
  $reader eval $text
  interp delete $reader
}

set constraints $::env(SDC_FILE)
read_constraints $constraints
foreach side {-setup -hold} {
  if {![dict exists $uncertainty $side]} {
    error "$constraints gives no $side uncertainty"
  }
}

# PORT BUDGETS
# Each port's budget on its clock, late and early, counted from the mean
# register arrival of that clock. The reset pins have no port delay, so the
# top launches each on its own clock at the clock's mean arrival.
set reset_clocks {rst_n clk reg_rst_n reg_clk}

proc port_matches {patterns name} {
  foreach pattern $patterns {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      return 1
    }
  }
  return 0
}

proc budget_of {name direction} {
  set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
  set found {}
  foreach delay $::delays {
    lassign $delay kind clock bound value patterns
    if {$kind ne $command || ![port_matches $patterns $name]} {
      continue
    }
    if {[dict exists $found $bound]} {
      error "$name has two $bound delays in $::constraints"
    }
    dict set found $bound [list $clock $value]
  }
  if {![dict size $found] && [dict exists $::reset_clocks $name]} {
    return [list [dict get $::reset_clocks $name] 0 0]
  }
  if {![dict exists $found -max] || ![dict exists $found -min]} {
    error "$name has no late and early $command in $::constraints"
  }
  lassign [dict get $found -max] clock late
  lassign [dict get $found -min] early_clock early
  if {$clock ne $early_clock} {
    error "$name has its late delay on $clock and its early one on $early_clock"
  }
  return [list $clock $late $early]
}

set clock_ports [lmap clock [dict keys $periods] { dict get $clock_port $clock }]
set held_ports [dict keys $held]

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
  set budget [budget_of $signal $direction]
  set clock [dict get $clock_port [lindex $budget 0]]
  if {$direction eq "input"} {
    puts $top "  $flop $instance (.CLK($clock), .D(launch_data), .QN($signal));"
  } else {
    puts $top "  $flop $instance (.CLK($clock), .D($signal), .QN());"
  }
  lappend flops [list $instance $signal $direction $budget]
}
puts $top "endmodule"
close $top

# LAYOUT AND NETLISTS
# The abstract run links the top on the LEF views, so that a pin missing from
# the block's LEF or Liberty stops it. The flat run keeps the hierarchy, so
# that the block's parasitics are read under its instance, port nets included.
if {$style eq "abstract"} {
  read_layout -macros [list [file join $views castro_cce.lef]]
  read_liberty $::env(MODEL_FILE)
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
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports [dict get $clock_port $clock]]
}

proc apply_derate {options value cells} {
  if {$cells eq ""} {
    set_timing_derate {*}$options $value
  } else {
    set_timing_derate {*}$options $value [get_lib_cells $cells]
  }
}

foreach derate $derates {
  apply_derate {*}$derate
}

# HELD PORTS
# The timer passes no rising edge through a clock gate whose enable or test
# enable is constant, which would leave most flops and every macro unclocked
# in the shift mode. So the flat run puts each held value only on the flops'
# pins that the port drives through buffers and inverters, and leaves the
# clock gates and the logic in front of them free. The model holds them all.
proc held_loads {net value registers} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      set next [expr {[get_property $master is_inverter] ? 1 - $value : $value}]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend loads {*}[held_loads [get_nets -of_objects $output] $next $registers]
      }
    } elseif {[dict exists $registers [get_full_name $cell]]} {
      lappend loads [list $pin $value]
    }
  }
  return $loads
}

set registers {}
if {$style eq "flat"} {
  foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
  }
}
dict for {port value} $held {
  if {$style eq "abstract"} {
    set_case_analysis $value [get_ports $port]
    continue
  }
  set loads [held_loads [get_nets u_block/$port] $value $registers]
  if {![llength $loads]} {
    error "$port drives no pin of the block"
  }
  foreach load $loads {
    set_case_analysis [lindex $load 1] [lindex $load 0]
  }
  puts "held $port at $value on [llength $loads] pins of the block"
}

# RESET PINS
foreach port $hold_free {
  set_false_path -hold -through [get_pins u_block/$port]
}

# CLOCK TREE OF THE BLOCK
set_propagated_clock [get_clocks [dict keys $periods]]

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
dict for {port value} $held {
  puts $results "held $port $value"
}
set mean {}
if {$style eq "flat"} {
  foreach clock [dict keys $periods] {
    set flop_late {}
    set flop_early {}
    set macro_late {}
    set macro_early {}
    foreach sink [block_sinks $clock] {
      lassign $sink pin is_macro
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9 || abs($early) > 1e9} {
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
  foreach clock [dict keys $periods] {
    if {![dict exists $mean $clock]} {
      error "$::env(MEAN_FILE) gives no mean arrival of $clock"
    }
    puts $results [format "mean %s %.2f" $clock [dict get $mean $clock]]
  }
  puts $results "model [file tail $::env(MODEL_FILE)]"
}

# PORT FLOPS
# The port flops of one clock, direction and budget share a clock on their
# own clock pins, so that an ideal latency places them. An input's flop is
# clocked at the mean arrival plus the late budget when late and plus the
# early budget when early. An output's flop is clocked at the mean less the
# late budget when early and less the early budget when late. The flops' own
# clock-to-output and setup times come on top of the budgets.
set port_clocks {}
foreach entry $flops {
  lassign $entry instance signal direction budget
  dict lappend port_clocks [list $direction {*}$budget] [get_pins $instance/CLK]
}
set groups {}
foreach clock [dict keys $periods] {
  dict set groups $clock [list $clock]
}
set index 0
dict for {key pins} $port_clocks {
  lassign $key direction clock late early
  set name port_[incr index]
  create_clock -name $name -period [dict get $periods $clock] $pins
  set arrival [dict get $mean $clock]
  if {$direction eq "input"} {
    set_clock_latency -max [expr {$arrival + $late}] [get_clocks $name]
    set_clock_latency -min [expr {$arrival + $early}] [get_clocks $name]
  } else {
    set_clock_latency -max [expr {$arrival - $early}] [get_clocks $name]
    set_clock_latency -min [expr {$arrival - $late}] [get_clocks $name]
  }
  dict lappend groups $clock $name
}
set_clock_uncertainty -setup [dict get $uncertainty -setup] [all_clocks]
set_clock_uncertainty -hold [dict get $uncertainty -hold] [all_clocks]
# The clocks are asynchronous, and every path between them is bounded inside
# the block.
set_clock_groups -asynchronous {*}[concat {*}[lmap clock [dict keys $groups] { list -group [dict get $groups $clock] }]]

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
  foreach derate $derates {
    lassign $derate options value cells
    apply_derate $options 1.0 $cells
  }
  foreach clock [dict keys $periods] {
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
