`verilator_config
tracing_off -file "*steady_power_tb.sv"
tracing_off -file "*_pkg.sv"
tracing_off -file "*asap7_cells.v"
tracing_off -file "*ICGx1_ASAP7_75t_L.v"
tracing_off -file "*clock_gate_models.sv"
no_inline -module "vcn"
