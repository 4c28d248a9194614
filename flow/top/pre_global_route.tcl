# LAYER ADJUSTMENTS
# The tile's settings, which moved long wires off M2 and M3. M7 is the only
# layer across the tiles, where the broadcast and the spine's long nets pass.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# CLOCK TRUNK
# The trunk's nets run along the clock strip on M6, five times as wide as a
# signal wire (the next width that the kit's table allows) and with three
# times its spacing, and drop to their pins on M5 and M7. The router keeps
# every net of the rule on those layers, so no pair can come out on M2 to
# M4 and slower than its mirror image.
create_ndr -name clk_trunk -width {M6:M7 0.16} -spacing {M5 0.048 M6:M7 0.096}
set trunk_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clk_trunk* [$inst getName]]} continue
  assign_ndr -ndr clk_trunk -net [[[$inst findITerm Y] getNet] getName]
  incr trunk_nets
}
if {$trunk_nets != 9} {
  utl::error FLW 940 "Found $trunk_nets clock trunk buffers, not 9"
}
set_routing_layers -clock M5-M7
