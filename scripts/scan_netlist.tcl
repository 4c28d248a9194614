# Netlist of a database for the scan checks, without physical-only cells
read_db $::env(SCAN_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
