set tolerance 5.0
lassign $argv results_dir views_dir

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
      mean - tree {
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

set misses {}
set compared 0
set worst 0.0
foreach corner {SS FF} {
  set abstract [read_results [file join $results_dir abstract_$corner.txt]]
  set flat [read_results [file join $results_dir flat_$corner.txt]]

  # PORTS
  dict for {port values} [dict get $flat port] {
    if {![dict exists $abstract port $port]} {
      lappend misses "$corner $port: not timed on the model"
      continue
    }
    lassign $values direction flat_setup flat_hold
    lassign [dict get $abstract port $port] - model_setup model_hold
    foreach check {setup hold} model [list $model_setup $model_hold] measured [list $flat_setup $flat_hold] {
      if {$model eq "none" && $measured eq "none"} {
        continue
      }
      if {$model eq "none" || $measured eq "none"} {
        lappend misses "$corner $port $check: $model on the model, $measured flat"
        continue
      }
      incr compared
      set difference [expr {abs($model - $measured)}]
      set worst [expr {max($worst, $difference)}]
      if {$difference > $tolerance} {
        lappend misses [format "%s %s %s: %.2f ps on the model, %.2f flat" $corner $port $check $model $measured]
      }
    }
  }

  # CLOCK INSERTION
  dict for {clock range} [dict get $flat insertion] {
    lassign $range flat_min flat_max
    lassign [model_insertion [file join $views_dir castro_cce_$corner.lib] $clock] model_min model_max
    foreach bound {earliest latest} model [list $model_min $model_max] measured [list $flat_min $flat_max] {
      incr compared
      set difference [expr {abs($model - $measured)}]
      set worst [expr {max($worst, $difference)}]
      puts [format "%s %s insertion, %s sink: %.2f ps in the model, %.2f ps in the routed tree" $corner $clock $bound $model $measured]
      if {$difference > $tolerance} {
        lappend misses [format "%s %s %s insertion: %.2f ps in the model, %.2f ps in the routed tree" $corner $clock $bound $model $measured]
      }
    }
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
