set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]
set row_height 0.27
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

source [file join [file dirname [info script]] floorplan_procs.tcl]

# PARTIAL-BLOCK BUFFER
# One row of two facing pairs, vertically centred. Sorted by name the macros
# come bank by bank, and the first of each pair is mirrored so that both pin
# edges face the channel between them.
set pbuf [instances_of fakeram_256x128]
if {[llength $pbuf] != 4} {
  error "expected 4 fakeram_256x128 instances, found [llength $pbuf]"
}
lassign [master_size fakeram_256x128] pbuf_width pbuf_height
set pbuf_channel 12.0
set pbuf_y [expr {$core_bottom + $row_height * round(($core_height - $pbuf_height) / 2 / $row_height)}]
set x 18.0
foreach {first second} $pbuf {
  place_facing_pair $first $second $x $pbuf_y $pbuf_width $pbuf_channel $halo_x $halo_y
  set x [expr {$x + $pbuf_width + $pbuf_channel + $pbuf_width}]
}

# FOOTPRINT MAP AND PLAN STATE
# Against the top of the core and facing each other across a channel, the plan
# state on the planner's side (west) and the footprint map towards the
# scheduler. The tag table and planner take the space above bank 0.
lassign [register_file_pair] plan_rf map_rf
lassign [master_size fakeregfile_64x64] rf_width rf_height
set rf_channel 12.0
set rf_y [expr {$core_top - $rf_height - 0.1}]
set rf_x 70.0
place_facing_pair $plan_rf $map_rf $rf_x $rf_y $rf_width $rf_channel $halo_x $halo_y

# OUTPUT BUFFER
# The pins face the strip that holds the output register.
place_output_stack $halo_x $halo_y
