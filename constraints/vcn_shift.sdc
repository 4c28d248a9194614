# CLOCKS
# The tester drives both clock ports with one shift clock.
create_clock -name scan_clk -period 10000 [get_ports clk]
create_clock -name scan_axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Shift mode: scan_en high
set_case_analysis 1 [get_ports scan_en]
# Shift mode: every clock gate's own test enable held low instead. OpenSTA
# passes no clock edge through an ICG cell whose SE is at 1, which would leave
# every flop behind a gate untimed. With SE at 0 the clock passes on ENA.
foreach cell [get_cells -quiet -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    set_case_analysis 0 [get_pins [get_full_name $cell]/SE]
  }
}
# Shift mode: the resets come straight from the ports, past the synchronizers
set_case_analysis 1 [get_ports test_mode]

# Shift mode: the tester holds both resets released over a whole shift
# sequence, so neither is timed here. Their assertion and release are timed in
# the functional mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports axi_rst_n]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set tester_axi [at_mean_arrival scan_axi_clk]

# AXI4-LITE, ITS RESET AND ITS SCAN CHAIN
# Chain 71 holds the AXI-domain flops.
set axi_inputs [get_ports {s_axi_* axi_rst_n scan_in[71]} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* scan_out[71]} -filter "direction == output"]
set_input_delay {*}$tester_axi -max 4000 $axi_inputs
set_input_delay {*}$tester_axi -min 0 $axi_inputs
set_output_delay {*}$tester_axi -max 4000 $axi_outputs
set_output_delay {*}$tester_axi -min 0 $axi_outputs

# EVERY OTHER PORT
set other_inputs [get_ports {iss0_* iss1_* ret_* lane_* rst_n scan_en test_mode scan_in*} -filter {direction == input && name != scan_in[71]}]
set other_outputs [get_ports {iss0_* iss1_* ret_* lane_* scan_out*} -filter {direction == output && name != scan_out[71]}]
set_input_delay {*}$tester -max 4000 $other_inputs
set_input_delay {*}$tester -min 0 $other_inputs
set_output_delay {*}$tester -max 4000 $other_outputs
set_output_delay {*}$tester -min 0 $other_outputs
