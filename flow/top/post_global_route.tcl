# PAIR NETS ON M5 TO M7
# The router keeps the clock layer range for nets that drive no register, so
# the pair nets, whose loads are the tiles' clock pins, came out on M2 and
# M3. A net keeps the layer range that it had when routing began, so each
# pair net is made again, with its rule and pins, while the signal range is
# narrowed to the trunk's layers, and routed alone. The range is then put
# back for detailed routing.
set block [ord::get_db_block]
set pairs {}
foreach net [$block getNets] {
  if {[string match clk_trunk_pair*_out [$net getName]]} {
    lappend pairs [$net getName]
  }
}
if {[llength $pairs] != 4} {
  utl::error FLW 941 "Found [llength $pairs] trunk pair nets, not 4"
}

global_route -start_incremental
set_routing_layers -signal M5-M7
foreach name $pairs {
  set net [$block findNet $name]
  set rule [$net getNonDefaultRule]
  set iterms [$net getITerms]
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $net setNonDefaultRule $rule
  foreach iterm $iterms {
    $iterm connect $net
  }
}
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
