source [file join [file dirname [info script]] .. floorplan_procs.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]
set row_height 0.27
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# PARTIAL-BLOCK BUFFER
# One facing pair around a single channel, vertically centred and starting
# 18 um from the west edge, bank 0 mirrored on the west. Both banks' pins of
# one bit then stand on the same M4 track, so each write bit crosses the
# channel as one wire and each read bit meets its bank mux there.
set pbuf [instances_of fakeram7_256x256]
if {[llength $pbuf] != 2} {
  error "expected 2 fakeram7_256x256 instances, found [llength $pbuf]"
}
lassign [master_size fakeram7_256x256] pbuf_width pbuf_height
set pbuf_channel 16.0
set pbuf_y [expr {$core_bottom + $row_height * round(($core_height - $pbuf_height) / 2 / $row_height)}]
place_facing_pair {*}$pbuf 18.0 $pbuf_y $pbuf_width $pbuf_channel $halo_x $halo_y

# FOOTPRINT MAP AND PLAN STATE
# castro_cce's places against the top of the core, above bank 1.
lassign [register_file_pair] plan_rf map_rf
lassign [master_size fakeregfile_64x64] rf_width rf_height
set rf_channel 12.0
set rf_y [expr {$core_top - $rf_height - 0.1}]
place_facing_pair $plan_rf $map_rf 70.0 $rf_y $rf_width $rf_channel $halo_x $halo_y

# OUTPUT BUFFER
# castro_cce's stack, with the pins facing the strip that holds the output
# register.
place_output_stack $halo_x $halo_y
