include = ["signoff/vcn.limits.toml", "signoff/vcn_power.toml"]
design = "designs/vcn.json"

# axi_clk is clk divided by two outside the block, phase aligned with it, and
# the SDC times the two together.
related_clocks = [["axi_clk", "clk"]]

# The flow's results folder; -D results=... points a run at another build.
[vars]
results = "build/flow/vcn/results"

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
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ctrl.u_core_sync.stages", "u_ctrl.u_core_axi_sync.stages"]
reason = "the core reset is released into each clock domain by its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_ctrl.u_axi_sync.stages"]
reason = "the AXI reset is released into axi_clk by a two-stage synchronizer"

# AXI4-LITE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "protection is ignored, and registers are decoded on address bits 11:2"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "POLICY holds two bits in byte 0, and the other registers are read only"
