include = "signoff/vcn_tile.limits.toml"
design = "designs/vcn_tile.json"

# The flow's results folder; -D results=... points a run at another build.
[vars]
results = "build/flow/vcn_tile/results"

[[mode]]
name = "func"
sdc = ["constraints/vcn_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcn_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# PORT BUDGETS, derived from the top's pipeline in the plan (section Tile budgets)
[[timing.port]]
name = ["iss0_data*", "iss1_data*"]
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "ret_data*"
modes = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["lane_op_data_a*", "lane_op_data_b*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "lane_res_data*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "bcast_in*"
modes = ["func"]
input_ns = [0.0, 0.460]

[[timing.port]]
name = "bcast_out*"
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.468]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.468]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
