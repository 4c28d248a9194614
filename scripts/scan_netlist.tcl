# Netlist of a database for the scan checks, without physical-only cells
source [file join [file dirname [file normalize [info script]]] physical_masters.tcl]
read_db $::env(SCAN_DB)
write_verilog -remove_cells [physical_masters] $::env(SCAN_NETLIST)
