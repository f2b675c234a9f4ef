# Deliberate test bug: moves the early clock-to-output arc of scan_out[0] in the built fast shift model 20 ps earlier.
set model [lindex [concat $argv build/views/castro_cce_shift_FF.lib] 0]
set shift -20.0

set input [open $model r]
set text [read $input]
close $input

# The early arc is the rising_edge group that carries sdf_cond "1'b1".
set pin [string first {pin("scan_out[0]")} $text]
set end [expr {$pin < 0 ? -1 : [string first {pin(} $text [expr {$pin + 1}]]}]
set arc -1
if {$pin >= 0} {
  set arc [string first {sdf_cond : "1'b1";} $text $pin]
}
if {$arc < 0 || ($end >= 0 && $arc > $end)} {
  error "$model has no early arc at scan_out\[0\]"
}
set rise_end [string first {rise_transition} $text $arc]
set fall [string first {cell_fall} $text $arc]
set stop [string first {fall_transition} $text $fall]
if {$rise_end < 0 || $fall < 0 || $stop < 0} {
  error "the early arc at scan_out\[0\] in $model has no cell_rise and cell_fall tables"
}

# The delay tables alone, from the last number back, so that the earlier
# positions stay valid.
set count 0
foreach {start stop_at} [list $fall $stop $arc $rise_end] {
  set tables [regexp -all -inline -indices {values\([^)]*\)} [string range $text $start $stop_at]]
  foreach table [lreverse $tables] {
    lassign $table first last
    set first [expr {$start + $first}]
    set last [expr {$start + $last}]
    set body [string range $text $first $last]
    foreach number [lreverse [regexp -all -inline -indices -- {-?[0-9]+(?:\.[0-9]+)?} $body]] {
      lassign $number from to
      set value [string range $body $from $to]
      set body [string replace $body $from $to [format %g [expr {$value + $shift}]]]
      incr count
    }
    set text [string replace $text $first $last $body]
  }
}
if {$count == 0} {
  error "the early arc at scan_out\[0\] in $model has no values"
}

set output [open $model w]
puts -nonewline $output $text
close $output
puts "moved $count values of the early clock-to-output arc at scan_out\[0\] by $shift ps in $model"
