# Bit-slice tile: one byte of every element through the forward network,
# the staging banks and the return network. Eight copies, four mirrored.
kind = "block"
kit = "asap7"
cells = 46000                      # twice the planned 23,000

[limits]
ir_drop_pct = 0.5                  # tile share of 2.5% at 1.0x power-virus power (3% at 1.2x)

[routing]
top_layer = "M6"

[power]
workload = "test=power_virus"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: the tile at 52% utilization, one row pair of headroom
[[goal]]
figure = "die_area_um2"
max = 8260
