# Spare flops must exist before the stitch, so that the chains take them in.
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
