source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]
source [file join [file dirname [file normalize [info script]]] .. post_cts.tcl]
