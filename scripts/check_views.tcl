set tolerance 5.0
lassign $argv results_dir views_dir
set sources [lrange $argv 2 end]

proc fail {message} {
  puts "VIEWS CHECK FAIL: $message"
  exit 1
}

proc read_results {file_name} {
  if {![file readable $file_name]} {
    fail "no results in $file_name"
  }
  set input [open $file_name r]
  set found {}
  while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
      port {
        dict set found port [lindex $words 1] [lrange $words 2 4]
      }
      insertion {
        dict set found insertion [lindex $words 1] [lrange $words 2 3]
      }
      mean {
        if {[llength $words] != 3 || ![string is double -strict [lindex $words 2]]} {
          fail "can't read '$line' in $file_name"
        }
        dict set found mean [lindex $words 1] [lindex $words 2]
      }
      model {
        if {[llength $words] != 2} {
          fail "can't read '$line' in $file_name"
        }
        dict set found model [lindex $words 1]
      }
      held {
        if {[llength $words] != 3} {
          fail "can't read '$line' in $file_name"
        }
        dict set found held [lindex $words 1] [lindex $words 2]
      }
      tree {
      }
      default {
        fail "can't read '$line' in $file_name"
      }
    }
  }
  close $input
  if {![dict exists $found port]} {
    fail "$file_name holds no port"
  }
  return $found
}

# The model's clock tree delays at the first transition index, which is 0 ps.
proc model_insertion {file_name clock} {
  if {![file readable $file_name]} {
    fail "no timing model $file_name"
  }
  set input [open $file_name r]
  set text [read $input]
  close $input
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    fail "$file_name has no pin $clock"
  }
  set found {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.e]+)}]
    if {![regexp -start $start $pattern $text - value]} {
      fail "$file_name gives no $kind clock tree path for $clock"
    }
    lappend found $value
  }
  return $found
}

proc read_lines {file_name} {
  if {![file readable $file_name]} {
    fail "no constraints $file_name"
  }
  set input [open $file_name r]
  set lines [split [read -nonewline $input] \n]
  close $input
  return $lines
}

proc port_label {ports port_names} {
  if {[regexp {^\$(\w+)$} $ports - name] && [dict exists $port_names $name]} {
    return [dict get $port_names $name]
  }
  regexp {^\[get_ports \{?([^{}]+)\}?\]$} $ports - ports
  return $ports
}

# Port delays of the source constraints that count from a clock's mean
# register arrival, each with the ports it names. A budget may be an
# expression of the numbers that the file sets, such as half a period.
proc source_delays {file_name} {
  set clock_of {}
  set port_names {}
  set delays {}
  set values [interp create -safe]
  foreach line [read_lines $file_name] {
    if {[regexp {^set \w+ -?[0-9]+(?:\.[0-9]+)?$} $line]} {
      $values eval $line
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line - name clock]} {
      dict set clock_of $name $clock
    } elseif {[regexp {^set (\w+) \[get_ports \{([^{}]+)\}\]$} $line - name patterns]} {
      dict set port_names $name $patterns
    } elseif {[regexp {^(set_(?:input|output)_delay) \{\*\}\$(\w+) -(max|min) (-?[0-9]+(?:\.[0-9]+)?|\[expr \{[^\}]*\}\]) (.+)$} $line - command name bound budget ports]} {
      if {![dict exists $clock_of $name]} {
        fail "no clock for \$$name in '$line' of $file_name"
      }
      if {[catch {$values eval [list subst $budget]} budget]} {
        fail "can't evaluate the budget of '$line' in $file_name: $budget"
      }
      lappend delays [list $command $bound [dict get $clock_of $name] $budget $ports [port_label $ports $port_names]]
    } elseif {[regexp {set_(input|output)_delay} $line]} {
      fail "can't read '$line' in $file_name"
    }
  }
  interp delete $values
  if {![llength $delays]} {
    fail "$file_name holds no port delay"
  }
  return $delays
}

# Mean arrivals of the header and the resolved port delays of a view SDC.
proc view_delays {file_name} {
  set means {}
  set delays {}
  foreach line [read_lines $file_name] {
    if {[string match {# Mean register arrival*} $line]} {
      if {![regexp {^# Mean register arrival of (\w+): (-?[0-9]+(?:\.[0-9]+)?) ps at SS, (-?[0-9]+(?:\.[0-9]+)?) ps at FF\.$} $line - clock slow fast]} {
        fail "can't read '$line' in $file_name"
      }
      dict set means $clock [dict create SS $slow FF $fast]
    } elseif {[regexp {^(set_(?:input|output)_delay) -clock (\w+) -(max|min) (-?[0-9]+(?:\.[0-9]+)?) (.+)$} $line - command clock bound value ports]} {
      lappend delays [list $command $bound $clock $value $ports]
    } elseif {[regexp {set_(input|output)_delay} $line]} {
      fail "can't read '$line' in $file_name"
    }
  }
  return [list $means $delays]
}

if {![llength $sources]} {
  fail "no source constraints given for the view SDCs"
}
set modes [lmap source $sources { file rootname [file tail $source] }]

set misses {}
set compared 0
set worst 0.0
set flat_means {}
foreach mode $modes {
  foreach corner {SS FF} {
    set abstract [read_results [file join $results_dir abstract_${mode}_$corner.txt]]
    set flat [read_results [file join $results_dir flat_${mode}_$corner.txt]]
    if {![dict exists $flat mean]} {
      fail "flat_${mode}_$corner.txt gives no mean clock arrival"
    }
    if {![dict exists $abstract model]} {
      fail "abstract_${mode}_$corner.txt names no timing model"
    }
    dict set flat_means $mode $corner [dict get $flat mean]

    # PORTS
    # A held port has no flop and no arc. A check that neither run times, such
    # as hold on the asynchronous resets, is listed and not counted.
    if {[dict exists $flat held] && $corner eq "SS"} {
      dict for {port value} [dict get $flat held] {
        puts "$mode: $port held at $value, not timed"
      }
    }
    set untimed {}
    dict for {port values} [dict get $flat port] {
      if {![dict exists $abstract port $port]} {
        lappend misses "$mode $corner $port: not timed on the model"
        continue
      }
      lassign $values direction flat_setup flat_hold
      lassign [dict get $abstract port $port] - model_setup model_hold
      foreach check {setup hold} model [list $model_setup $model_hold] measured [list $flat_setup $flat_hold] {
        if {$model eq "none" && $measured eq "none"} {
          lappend untimed "$port $check"
          continue
        }
        if {$model eq "none" || $measured eq "none"} {
          lappend misses "$mode $corner $port $check: $model on the model, $measured flat"
          continue
        }
        incr compared
        set difference [expr {abs($model - $measured)}]
        set worst [expr {max($worst, $difference)}]
        if {$difference > $tolerance} {
          lappend misses [format "%s %s %s %s: %.2f ps on the model, %.2f flat" $mode $corner $port $check $model $measured]
        }
      }
    }

    if {[llength $untimed]} {
      puts "$mode $corner: untimed on the model and flat: [join $untimed {, }]"
    }

    # CLOCK INSERTION
    set model_file [file join $views_dir [dict get $abstract model]]
    dict for {clock range} [dict get $flat insertion] {
      lassign $range flat_min flat_max
      lassign [model_insertion $model_file $clock] model_min model_max
      foreach bound {earliest latest} model [list $model_min $model_max] measured [list $flat_min $flat_max] {
        incr compared
        set difference [expr {abs($model - $measured)}]
        set worst [expr {max($worst, $difference)}]
        puts [format "%s %s %s insertion, %s sink: %.2f ps in %s, %.2f ps in the routed tree" $mode $corner $clock $bound $model [file tail $model_file] $measured]
        if {$difference > $tolerance} {
          lappend misses [format "%s %s %s %s insertion: %.2f ps in the model, %.2f ps in the routed tree" $mode $corner $clock $bound $model $measured]
        }
      }
    }
  }
}

# PORT BUDGETS
# A view SDC turns each budget of its source into a plain delay: the budget
# plus the mean register arrival of its clock for an input, less it for an
# output, with the slow corner's mean in the late bound (-max) and the fast
# corner's in the early bound (-min). Each delay and each mean of the header
# is compared with the one that the flat run of the same mode gives.
foreach view [glob -nocomplain -directory $views_dir castro_cce_*.sdc] {
  if {[regsub {^castro_cce_(.*)\.sdc$} [file tail $view] {\1}] ni $modes} {
    fail "no source constraints given for $view"
  }
}

proc flat_mean {mode clock corner} {
  if {![dict exists $::flat_means $mode $corner $clock]} {
    fail "the flat run in $mode at $corner gives no mean arrival of $clock"
  }
  return [dict get $::flat_means $mode $corner $clock]
}

proc compare_budget {kind label stated measured} {
  set difference [expr {abs($stated - $measured)}]
  incr ::compared
  set ::worst [expr {max($::worst, $difference)}]
  lassign [dict get $::budget_worst $kind] count largest where
  if {$difference > $largest} {
    set largest $difference
    set where $label
  }
  dict set ::budget_worst $kind [list [incr count] $largest $where]
  if {$difference > $::tolerance} {
    lappend ::misses [format "%s: %.2f ps in the view SDC, %.2f ps from the flat run" $label $stated $measured]
  }
}

foreach source $sources mode $modes {
  set view [file join $views_dir castro_cce_$mode.sdc]
  set budgets [source_delays $source]
  lassign [view_delays $view] header resolved
  set budget_worst {means {0 -1 none} delays {0 -1 none}}

  # HEADER
  foreach clock [lsort -unique [lmap budget $budgets { lindex $budget 2 }]] {
    if {![dict exists $header $clock]} {
      lappend misses "$mode header: no mean arrival of $clock"
      continue
    }
    foreach corner {SS FF} {
      compare_budget means "$mode mean arrival of $clock at $corner" [dict get $header $clock $corner] [flat_mean $mode $clock $corner]
    }
  }

  # DELAYS
  set view_of {}
  foreach delay $resolved {
    lassign $delay command bound clock value ports
    set key [list $command $bound $ports]
    if {[dict exists $view_of $key]} {
      lappend misses "$mode: $command -$bound $ports twice in $view"
    }
    dict set view_of $key [list $clock $value]
  }
  foreach budget $budgets {
    lassign $budget command bound clock value ports label
    set key [list $command $bound $ports]
    set label "$mode $command -$bound $label"
    if {![dict exists $view_of $key]} {
      lappend misses "$label: not in $view"
      continue
    }
    lassign [dict get $view_of $key] view_clock view_value
    dict unset view_of $key
    if {$view_clock ne $clock} {
      lappend misses "$label: on $view_clock in $view, on $clock in $source"
      continue
    }
    set mean [flat_mean $mode $clock [expr {$bound eq "max" ? "SS" : "FF"}]]
    set expected [expr {$command eq "set_input_delay" ? $value + $mean : $value - $mean}]
    compare_budget delays $label $view_value $expected
  }
  foreach key [dict keys $view_of] {
    lassign $key command bound ports
    lappend misses "$mode $command -$bound $ports: in $view, not in $source"
  }

  foreach kind {means delays} {
    lassign [dict get $budget_worst $kind] count difference label
    if {$count == 0} {
      lappend misses "$mode: no $kind of $view compared"
      continue
    }
    puts [format "%s budgets, %d %s: worst %.2f ps at %s" [file tail $view] $count $kind $difference $label]
  }
}

foreach miss [lrange $misses 0 19] {
  puts "miss: $miss"
}
if {[llength $misses] > 20} {
  puts "and [expr {[llength $misses] - 20}] more misses"
}
if {[llength $misses]} {
  puts [format "VIEWS CHECK FAIL: %d of %d figures differ by more than %.0f ps (worst %.2f ps)" [llength $misses] $compared $tolerance $worst]
  exit 1
}
puts [format "VIEWS CHECK PASS: %d figures within %.0f ps (worst %.2f ps)" $compared $tolerance $worst]
