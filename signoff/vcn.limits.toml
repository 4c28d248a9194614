# Top level: shared control in the spine, eight hardened tiles in one row.
kind = "block"
kit = "asap7"
cells = 26000                      # twice the planned 13,000 of shared logic

[limits]
ir_drop_pct = 2.0                  # top share of 2.5% at 1.0x power-virus power (3% at 1.2x)

[routing]
top_layer = "M7"

[power]
workload = "test=power_virus"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.875
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# register-file ports
[[timing.port]]
name = ["iss0_*", "iss1_*", "ret_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.380]

# lane ports
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AXI4-Lite
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.840]
output_ns = [0.0, 0.840]

# scan shift, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_mixed_groups_per_cycle"
min = 0.9

# outline at RTL freeze: eight tiles at 52% utilization, spine, channels and
# whole bump cells, with the tiles' row pair of headroom
[[goal]]
figure = "die_area_um2"
max = 89400
