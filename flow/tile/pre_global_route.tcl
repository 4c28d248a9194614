# LAYER ADJUSTMENTS
# With the platform's 25% on every layer, global routing left M5 and M6 at
# 20% and 10% use while M2 and M3 carried 42 to 45%, and the detailed router
# took 14 minutes over its first pass and ended it with 9,633 violations.
# Less capacity on the lower layers moves the long wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15

# CLOCK ROUTING RULE
# The tree is built on M5's resistance, and the router is held near that by
# the platform's clock layers (M4 to M6) and, on every clock net above the
# flops, double spacing. The nets into the flops keep the default rule for
# pin access. The rule keeps the default width: the kit's width tables allow
# no width between 0.024 and 0.120 um on M4 and M5, and with double width the
# detailed router was still left with 68 RECTONLY violations on those nets
# after eight passes.
create_ndr -name clock_spacing -spacing {M4:M6 *2}
set rule [[ord::get_db_block] findNonDefaultRule clock_spacing]

# create_ndr only warns (ODB-1009) on a value it cannot read and leaves the
# layer at its default, so the rule is read back before it is used.
set m5 [[[ord::get_db] getTech] findLayer M5]
set m5_rule [$rule getLayerRule $m5]
if {$m5_rule eq "NULL" || [$m5_rule getSpacing] != 2 * [$m5 getSpacing] || [$m5_rule getWidth] != [$m5 getWidth]} {
  utl::error FLW 975 "Clock rule clock_spacing does not double the M5 spacing at the default width"
}
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      set leaf 1
      break
    }
  }
  if {$leaf} continue
  $net setNonDefaultRule $rule
  incr ruled
}
utl::info FLW 974 "Clock rule clock_spacing on $ruled nets above the flops"
