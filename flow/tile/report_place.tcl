# PLACED TILE TIMING AT SS
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

# WORST ENDPOINTS BY GROUP
foreach {label endpoints} {
  feedthrough {bcast_out*}
  north_outputs {ret_data*}
  south_outputs {lane_op_data_a* lane_op_data_b*}
} {
  puts "\n$label"
  report_checks -path_delay max -corner slow -to [get_ports $endpoints] -format end -group_path_count 3
}
puts "\nregister to register"
report_checks -path_delay max -corner slow -from [all_registers -clock_pins] -to [all_registers -data_pins] -format end -group_path_count 5
puts "\nregisters"
report_checks -path_delay max -corner slow -to [all_registers -data_pins] -format end -group_path_count 20
report_checks -path_delay max -corner slow -to [all_registers -data_pins] -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -to [get_pins -hierarchical */ENA] -format end -group_path_count 5
