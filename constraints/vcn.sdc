# CLOCKS
# axi_clk is clk divided by two outside the block and phase aligned with it,
# so the two are timed together.
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name axi_clk -period 1875 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# The implementation flow sets FLOW_FREE_SCAN and leaves both controls free,
# so that the shift paths between scan flops get hold repair along with the rest.
if {[info exists ::env(FLOW_FREE_SCAN)]} {
  # Flow only: both are static in functional operation and the tester holds
  # them over whole shift and capture sequences, so their setup is not timed.
  # Repair would otherwise buffer the scan enable of every spine flop and tile
  # for a one-period path. Their hold stays timed.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
  # Flow only: repair builds a buffer tree on any net with more loads. The
  # port select bit reached 104 loads across the tile from one BUFx24 at
  # 174 ps, and missed setup by 11.5 ps once extracted.
  set_max_fanout 24 [current_design]
  # Flow only: hold into the tiles gets 26 ps more margin. Repaired to +12 ps
  # on global-route wires, 10 lane result inputs read -0.9 ps at FF once
  # extracted (run r18), and in run r20 the spine's registers came 15 ps
  # nearer the tile pins at FF from global route to extraction. These paths
  # have 140 ps of setup to spare.
  set_clock_uncertainty -hold 34 [get_pins u_tile*/clk]
} else {
  # Functional mode: scan_en low, clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the reset synchronizers are in use
  set_case_analysis 0 [get_ports test_mode]
}

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# REGISTER-FILE PORTS
set register_file_inputs [get_ports {iss0_* iss1_* ret_*} -filter "direction == input"]
set register_file_outputs [get_ports {iss0_* iss1_* ret_*} -filter "direction == output"]
set_input_delay {*}$core -max 340 $register_file_inputs
set_input_delay {*}$core -min 0 $register_file_inputs
set_output_delay {*}$core -max 380 $register_file_outputs
set_output_delay {*}$core -min 0 $register_file_outputs

# LANE PORTS
set lane_inputs [get_ports lane_* -filter "direction == input"]
set lane_outputs [get_ports lane_* -filter "direction == output"]
set_input_delay {*}$core -max 470 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 470 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# AXI4-LITE
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi -max 840 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 840 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# RESETS
# The reset-to-ready path runs through each synchronizer's asynchronous clear,
# which OpenSTA traces only with this setting.
# The resets' input delays take no reference pin. The bounds below ignore
# clock latency, but OpenSTA counts a reference pin's latency into the input
# delay, which on the built tree took the whole insertion from the bound.
set sta_preset_clear_arcs_enabled 1
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]

# Both resets are asynchronous outside the block. Each clears its synchronizer
# without a clock, and the synchronizer output gates its own domain's readies
# at once. A reset that falls one period of the ready's clock before an edge
# must have cleared the readies by that edge, output budget included (OpenSTA
# subtracts the output delay from the bound).
set_max_delay -ignore_clock_latency 937.5 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 1875 -from [get_ports axi_rst_n]
# The other domain's readies see a reset only through a copy registered on
# their own clock. An AXI reset that falls one clk period before an edge must
# reach the issue side's copy by that edge, so that the issue readies fall at
# the first or second clk edge after it. The core reset's copy on axi_clk has
# the 937.5 ps bound above.
set_max_delay -ignore_clock_latency 937.5 -from [get_ports axi_rst_n] -to [get_clocks clk]
# Reset assertion is asynchronous, so it has no hold requirement.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# SCAN PORTS
# No functional data passes the scan ports, but they keep half a period each
# way so that no endpoint is left unconstrained.
# Chain 71 holds the AXI-domain flops, so its two ports count from axi_clk.
set scan_inputs [get_ports {scan_en test_mode scan_in*} -filter {name != scan_in[71]}]
set scan_outputs [get_ports scan_out* -filter {name != scan_out[71]}]
set_input_delay {*}$core -max 468 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 468 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_input_delay {*}$axi -max 468 [get_ports {scan_in[71]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[71]}]
set_output_delay {*}$axi -max 468 [get_ports {scan_out[71]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[71]}]
