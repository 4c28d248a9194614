# CLOCK
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROL
# The implementation flow sets FLOW_FREE_SCAN and leaves scan_en free, so that
# the shift paths between scan flops get hold repair along with the rest.
if {[info exists ::env(FLOW_FREE_SCAN)]} {
  # Flow only: scan_en is static in functional operation and the tester holds
  # it over whole shift and capture sequences, so its setup to every scan flop
  # and clock gate is not timed. Repair would otherwise buffer the whole net
  # for a one-period path. Its hold stays timed.
  set_false_path -setup -from [get_ports scan_en]
  # Flow only: repair builds a buffer tree on any net with more loads. The
  # port select bit reached 104 loads across the tile from one BUFx24 at
  # 174 ps, and missed setup by 11.5 ps once extracted.
  set_max_fanout 24 [current_design]
} else {
  # Functional mode: scan_en low, clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# NORTH EDGE
# Register-file budgets of the top plus 30 ps of port buffer and wire between
# the top's north pins and this edge.
set north_inputs [get_ports {iss0_data* iss1_data*}]
set_input_delay {*}$core -max 370 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 410 [get_ports ret_data*]
set_output_delay {*}$core -min 0 [get_ports ret_data*]

# SOUTH EDGE
# Lane budgets of the top plus 30 ps to the top's south pins. The operand
# outputs leave the bank flops through the read multiplexers unregistered.
set_output_delay {*}$core -max 500 [get_ports {lane_op_data_a* lane_op_data_b*}]
set_output_delay {*}$core -min 0 [get_ports {lane_op_data_a* lane_op_data_b*}]
set_input_delay {*}$core -max 500 [get_ports lane_res_data*]
set_input_delay {*}$core -min 0 [get_ports lane_res_data*]

# BROADCAST
# bcast_in arrives as it does at the far tile: 100 ps from the spine register
# to the spine's edge, then three feedthroughs of 120 ps. The near tiles see it
# earlier.
set_input_delay {*}$core -max 460 [get_ports bcast_in*]
set_input_delay {*}$core -min 0 [get_ports bcast_in*]

# The feedthrough has no register at either end, and the next tile counts on
# it within 120 ps, so bcast_out is due 580 ps after the edge. The bound is an
# output delay of 937.5 - 30 - 580 ps and not a set_max_delay, because OpenSTA
# drops the output's reference pin latency under a path exception and keeps
# the input's, which takes the whole tree's insertion from the 120 ps.
set_output_delay {*}$core -max 327.5 [get_ports bcast_out*]
set_output_delay {*}$core -min 0 [get_ports bcast_out*]

# SCAN PORTS
# No functional data passes the scan ports, but they keep half a period each
# way so that no endpoint is left unconstrained.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 468 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 468 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
