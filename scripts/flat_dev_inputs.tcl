# NETLIST AND ESTIMATED PARASITICS
# For a top database that is not routed yet. Wires are estimated from the
# placement, with the clock on M5 as the flow estimates it.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_DB)
source [file join [file dirname [file normalize [info script]]] physical_masters.tcl]
write_verilog -remove_cells [physical_masters] $::env(FLAT_NETLIST)

source $::env(FLAT_PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
