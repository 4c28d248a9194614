include = "signoff/vcn.limits.toml"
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
