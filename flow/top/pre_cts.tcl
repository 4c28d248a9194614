source [file join [file dirname [file normalize [info script]]] .. pre_cts.tcl]
source [file join [file dirname [file normalize [info script]]] clock_trunk.tcl]
