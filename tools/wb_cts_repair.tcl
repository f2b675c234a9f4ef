source [file join [file dirname [info script]] keep_port_buffers.tcl]
source [file join [file dirname [info script]] .. flow cts_repair.tcl]
