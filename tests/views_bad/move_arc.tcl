# Deliberate test bug: moves the setup arc of frag_data[0] in the built slow model by 50 ps.
set model [lindex [concat $argv build/views/castro_cce_SS.lib] 0]
set shift 50.0

set input [open $model r]
set text [read $input]
close $input

set pin [string first {pin("frag_data[0]")} $text]
set arc [expr {$pin < 0 ? -1 : [string first {timing_type : setup_rising;} $text $pin]}]
set end [expr {$arc < 0 ? -1 : [string first {timing()} $text $arc]}]
if {$end < 0} {
  error "$model has no setup arc at frag_data\[0\] followed by another arc"
}

# Every number of the arc's tables, from the last one back, so that the
# earlier positions stay valid.
set tables [regexp -all -inline -indices {values\([^)]*\)} [string range $text $arc $end]]
set count 0
foreach table [lreverse $tables] {
  lassign $table first last
  set first [expr {$arc + $first}]
  set last [expr {$arc + $last}]
  set body [string range $text $first $last]
  foreach number [lreverse [regexp -all -inline -indices -- {-?[0-9]+(?:\.[0-9]+)?} $body]] {
    lassign $number from to
    set value [string range $body $from $to]
    set body [string replace $body $from $to [format %g [expr {$value + $shift}]]]
    incr count
  }
  set text [string replace $text $first $last $body]
}
if {$count == 0} {
  error "the setup arc at frag_data\[0\] in $model has no values"
}

set output [open $model w]
puts -nonewline $output $text
close $output
puts "moved $count values of the setup arc at frag_data\[0\] by $shift ps in $model"
