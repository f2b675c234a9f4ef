# Deliberate test bug: moves the late output delay of frag_ready in the built functional SDC by 20 ps.
set constraints [lindex [concat $argv build/views/castro_cce_func.sdc] 0]
set shift 20.0

set input [open $constraints r]
set text [read $input]
close $input

set pattern {(set_output_delay -clock clk -max )(-?[0-9.]+)( \[get_ports frag_ready\])}
if {![regexp $pattern $text - head value tail]} {
  error "$constraints has no late output delay on frag_ready"
}
set moved [format %.1f [expr {$value + $shift}]]
regsub $pattern $text "\\1$moved\\3" text

set output [open $constraints w]
puts -nonewline $output $text
close $output
puts "moved the late output delay of frag_ready from $value to $moved ps in $constraints"
