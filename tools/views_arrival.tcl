source [file join [file dirname [info script]] .. flow views_corner.tcl]

# Inputs of a gate that carry one signal are timed one by one, as sign-off's
# timer does.
set_joint_inputs 0

read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# The hand-off constraints leave the clock ports undriven, so the arrival is
# measured on a copy of the constraints without the clocks' driving cell.
set source [open $::env(SDC_FILE) r]
set constraints [read $source]
close $source
if {![regsub -line {^(set_driving_cell .*)\[all_inputs\]$} $constraints {\1[all_inputs -no_clocks]} constraints]} {
  error "$::env(SDC_FILE) sets no driving cell on all inputs"
}
set undriven $::env(ARRIVAL_FILE).sdc
set target [open $undriven w]
puts -nonewline $target $constraints
close $target

# The constraints measure the tree once it is marked as built.
set ::clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]

set output [open $::env(ARRIVAL_FILE) w]
foreach clock {clk reg_clk} {
  puts $output [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $output
file delete $undriven
