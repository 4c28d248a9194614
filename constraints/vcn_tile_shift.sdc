# CLOCK
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROL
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

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

# PORTS
set inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max 4000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set_output_delay {*}$tester -max 4000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
