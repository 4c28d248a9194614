# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TILE GRID
# M6 straps are the tile's pins, for the top's M7 straps to land on.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
# Offset of the first strap's centre that centres as many pairs as fit in a
# span of the core: a pair is two straps of the given width with the given
# spacing between them.
proc centred_offset {span width spacing pitch} {
  set pair [expr {2 * $width + $spacing}]
  set pairs [expr {floor(($span - $pair) / $pitch)}]
  return [format %.3f [expr {($span - $pitch * $pairs - $pair) / 2 + $width / 2}]]
}
# M5 at half the M6 pitch. With 5.4 um, the rails between via stacks dropped
# 2 to 3 mV under the power virus, and the 5.3 um east of the last strap,
# where the broadcast output buffers sit, dropped 10.5 mV (1.5%).
# The M5 pairs are centred in the core's width. At a fixed offset of 0.3 um
# the last pair's VDD strap did not fit, the east edge's port buffers sat
# 2.3 um past the last VDD strap, and the tile dropped 0.520% there (run r17,
# limit 0.5%).
set m5_offset [centred_offset [expr {double([$core dx]) / $micron}] 0.12 0.072 2.7]
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset $m5_offset
# The M6 pairs are centred in the core's height. With the first pair 0.37 um
# above the south edge, the 383-row tile kept 5.2 um of rows above its last
# VDD strap and dropped 0.550% there (limit 0.5%), where one more pair fits.
set m6_offset [centred_offset [expr {double([$core dy]) / $micron}] 0.288 0.096 5.4]
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset

# BENES ROWS
# The rows between the two register bands hold the Benes stages, where the
# switching current is densest. A second set of M6 straps halves the pitch
# there.
set south_top [[lindex [[$block findRegion south_registers] getBoundaries] 0] yMax]
set north_bottom [[lindex [[$block findRegion north_registers] getBoundaries] 0] yMin]
set first [expr {double($south_top - [$core yMin]) / $micron}]
set last [expr {double($north_bottom - [$core yMin]) / $micron}]
set between [expr {$m6_offset + 2.7}]
set offset [expr {$between + 5.4 * ceil(($first - $between) / 5.4)}]
set count [expr {int(floor(($last - 0.672 - $offset) / 5.4)) + 1}]
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $offset -number_of_straps $count

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
