# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um. The trees are routed on M4
# to M6, so the builder and the repair after it take M5's 19 ohm/um instead.
set_wire_rc -clock -layer M5

# FENCES RELEASED
# The fences (the tile's register bands, the top's spine) shaped global
# placement and have done their work once the cells are placed. Clock and
# repair buffers join no group, so with the tile's fences kept the legalizer
# packed them into the rows just outside each band (up to 97% there), and
# global routing overflowed along the north band's lower edge.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
