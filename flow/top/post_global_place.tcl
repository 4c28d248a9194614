source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]
source [file join [file dirname [file normalize [info script]]] port_buffers.tcl]
