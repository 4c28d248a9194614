# PORTS BY QUERY
set block [ord::get_db_block]
set ports_file $::env(OBJECTS_DIR)/tile_ports.txt
set handle [open $ports_file w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $handle [$bterm getName]
}
close $handle

# PLACEMENT FROM THE FLOORPLAN PLAN
set pins_file $::env(OBJECTS_DIR)/tile_pins.tcl
exec $::env(PYTHON_EXE) $::env(TILE_FLOW_DIR)/floorplan.py pins $ports_file > $pins_file
source $pins_file
utl::info FLW 901 "Placed [llength [$block getBTerms]] tile pins from $pins_file"
