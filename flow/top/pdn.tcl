source $::env(FLOORPLAN_SETTINGS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($micron)}]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND STRIPS
# The rows of the spine and the clock strip get the tile's own M1, M2, M5 and
# M6 pattern. pdngen leaves these layers out over the tiles, whose abstracts
# block them.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# TOP MESH
# M7 runs over every tile and lands on its M6 pins. M8 carries each pad's
# current sideways to the next pad column of its rail, 100 um away, so it gets
# the deck's widest straps (2 um) at the 1.0 um spacing of wide straps.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.856 -pitch 4.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5

# M9 only under the pads, each column on its own rail. pdngen takes the
# offset of a strap to its centre line.
foreach net {VDD VSS} {
  foreach centre $m9_straps($net) {
    add_pdn_stripe -grid top -layer M9 -nets $net -width $m9_width -pitch 100 \
      -offset [expr {$centre - $core_x}] -number_of_straps 1
  }
}

# VIAS
# The cut pitches keep the V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILE PINS
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells vcn_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
