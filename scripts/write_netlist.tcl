# NETLIST
# Physical-only cells (taps, fill, decap) are left out.
source [file join [file dirname [file normalize [info script]]] physical_masters.tcl]
if {[info exists ::env(NETLIST_LIBS)]} {
  foreach lib $::env(NETLIST_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(NETLIST_DB)
write_verilog -remove_cells [physical_masters] $::env(NETLIST_VERILOG)

# ESTIMATED PARASITICS
# For a top that is not routed yet. Wires are estimated from the placement,
# with the clock on M5 as the flow estimates it.
if {[info exists ::env(NETLIST_SPEF)]} {
  source $::env(NETLIST_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(NETLIST_SPEF)
}
