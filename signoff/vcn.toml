include = ["signoff/vcn.limits.toml", "signoff/vcn_power.toml"]
design = "designs/vcn.json"

[[mode]]
name = "func"
sdc = ["constraints/vcn.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcn_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# The routed tile's abstract, its GDS, and a timing view per corner, each
# written in a session of its own
[[macro]]
name = "vcn_tile"
lef = "build/flow/vcn_tile/views/vcn_tile.lef"
gds = "build/flow/vcn_tile/results/6_final.gds"
lib = { slow = "build/flow/vcn_tile/views/vcn_tile_slow.lib", typical = "build/flow/vcn_tile/views/vcn_tile_typical.lib", fast = "build/flow/vcn_tile/views/vcn_tile_fast.lib" }

[files]
synth = "build/flow/vcn/results/1_2_yosys.v"
odb = "build/flow/vcn/results/6_final.odb"
gds = "build/flow/vcn/results/6_final.gds"

# Functional-mode budget of the test ports: half a period each way, so that no
# endpoint is unconstrained while scan_en and test_mode are held by case analysis.
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.468]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.468]
